.. ----------------------------------------------------------------------------
.. 01_lane_count.rst
.. Trial synthesis and the lane count
.. ----------------------------------------------------------------------------

======================================
Run 01: trial synthesis and lane count
======================================

The first full synthesis of the six-lane RTL (RTL of commit ``c7053d9``,
synthesis script of ``d5b7560``) gave 91,538 cells and 21,630 flops, with
86.5% of the flops behind clock gates. Synthesis had inferred no gate for
registers whose asynchronous clear it could not time. The synthesis mode of
the constraints now times the reset and test pins from the clock edge, and
the same RTL then gave 84,245 cells (5,304 of them buffers), 21,996 flops and
97.75% gated flops.

The lane count was then tried at six, seven and eight lanes with the same
script. The figures count every cell of the synthesized netlist, the macros
included.

=====  =======  ======  ===================
Lanes  Cells    Flops   Distance to 100,000
=====  =======  ======  ===================
6      84,245   21,996  15,755
7      97,636   25,227  2,364
8      111,027  n/a     11,027
=====  =======  ======  ===================

Seven lanes come nearest the planned 100,000 cells, so ``LANES`` is 7
(commit ``be27385``, merged in ``95c43ad``). The design then has ten SRAM
macros. The floorplan keeps the caches of lanes 0 to 2 on the north edge and
puts lanes 3 to 6 on the south edge. The flop count at eight lanes was not
recorded by the trial.
