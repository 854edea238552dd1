#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_sdc.py
# Hand-off SDC slack against sign-off slack
# ----------------------------------------------------------------------------
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from slack_table import endpoint_group, read_slacks, summary  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--run", nargs=3, action="append", required=True,
                    metavar=("NAME", "HANDOFF_TSV", "SIGNOFF_TSV"),
                    help="mode and corner, the hand-off SDC's endpoint slacks and sign-off's sta.tsv")
parser.add_argument("--tolerance", type=float, default=1e-6, help="ns")
args = parser.parse_args()

failed = False
print(f"{'run':<24} {'group':<26} {'side':<5} {'handoff_wns':>12} {'signoff_wns':>12} "
      f"{'handoff_tns':>12} {'signoff_tns':>12}")
for name, handoff_path, signoff_path in args.run:
    handoff = read_slacks(handoff_path)
    signoff = read_slacks(signoff_path)

    # Endpoint by endpoint
    missing = sorted(set(signoff) - set(handoff))
    extra = sorted(set(handoff) - set(signoff))
    worst = max((abs(handoff[key][0] - signoff[key][0]), key) for key in set(handoff) & set(signoff))
    if missing or extra or worst[0] > args.tolerance:
        failed = True
        print(f"FAIL {name}: {len(missing)} endpoints only in sign-off, {len(extra)} only in the hand-off run, "
              f"largest difference {worst[0]:.6f} ns at {worst[1]}")
        for key in (missing + extra)[:5]:
            print(f"     {key}")

    # Clock and port group of each endpoint, from the hand-off run
    rows = {}
    for key in set(handoff) & set(signoff):
        side = "setup" if key[0] == "max" else "hold"
        slack, start, is_port, clock = handoff[key]
        group = endpoint_group(key[2], start, is_port)
        for label in [f"clock {clock or 'none'}"] + ([f"port {group}"] if group else []):
            entry = rows.setdefault((label, side), ([], []))
            entry[0].append(slack)
            entry[1].append(signoff[key][0])
    for (label, side), (ours, theirs) in sorted(rows.items()):
        ours_wns, ours_tns = summary(ours)
        theirs_wns, theirs_tns = summary(theirs)
        print(f"{name:<24} {label:<26} {side:<5} {ours_wns:12.6f} {theirs_wns:12.6f} {ours_tns:12.6f} {theirs_tns:12.6f}")
        if abs(ours_wns - theirs_wns) > args.tolerance or abs(ours_tns - theirs_tns) > args.tolerance:
            failed = True
            print(f"FAIL {name} {label} {side}: figures differ")
    print(f"{name}: {len(handoff)} endpoints compared")

print("check_sdc: " + ("FAIL" if failed else "PASS"))
sys.exit(1 if failed else 0)
