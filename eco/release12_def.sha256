# sha256 of the routed DEF of release 1.2 (build/txe/final.def, make layout at commit 3ef783d),
# written by make release-def-hash on that layout
524eb7df32d0dd1b7825d23dfbf6cd329948708ba15bd7b959b202be77373d0c  final.def
