.. ----------------------------------------------------------------------------
.. 05_stage_register.rst
.. Staging word register at seven lanes
.. ----------------------------------------------------------------------------

============================================
Run 05: staging word register at seven lanes
============================================

The first seven-lane layout (commit ``95c43ad``) stopped at global routing,
where setup missed by 1.001 ns (TNS -4.897 ns) after repair, against -1.944 ns
before it. The worst path ran from the staging SRAM select to the DCT output
stage::

    2.357 ^ u_stage.captured[1]$_DFF_PP0_/CLK (sg13g2_sdfrbpq_1)
    0.928   4.675 v rebuffer4033/X (sg13g2_buf_1)
    0.602   5.277 v rebuffer4037/X (sg13g2_buf_1)
    2.333   7.610 ^ _096452_/Y (sg13g2_a22oi_1)
    1.045   8.655 v _096453_/Y (sg13g2_inv_1)
            9.200 v u_dct_out.dct_data[40]$_DFFE_PP0P_/D
           -1.001   slack (VIOLATED)

The select bit fanned out to every bit of the word, and the word crossed
from the two SRAM register rows to the output stage through a chain of
repair buffers into an overloaded gate. The RTL now registers the selected
word once in the staging unit, and the DCT output buffer grows from four to
eight words (nine credits), so the credit loop still carries one word a cycle
(commit ``1e14c82``). All twelve bench runs pass on it.

=====================  =========  =========
Figure (seven lanes)   Before     After
=====================  =========  =========
Global route setup     -1.001 ns  +0.051 ns
Routed setup (slow)    n/a        +0.022 ns
Routed hold (fast)     n/a        +0.077 ns
Router violations      n/a        0
Cells                  n/a        128,992
=====================  =========  =========
