.. ----------------------------------------------------------------------------
.. 04_port_buffers.rst
.. Port buffers and the electrical check
.. ----------------------------------------------------------------------------

=========================================
Run 04: port buffers and electrical check
=========================================

The first sign-off of the routed six-lane layout (``--only
slack,electrical,clocks``) failed the electrical check on 139 ports: a port
that switches needs a buffer of its own, and the flow had none. The placement
stage now buffers the ports (133 inputs and 179 outputs), and the same check
then passed. Sign-off on that layout (commit ``9cb485c``) gave setup
+0.0995 ns at the slow corner in func, hold +0.110 ns at the fast corner,
clock latency 2.018 ns, skew 0.385 ns, port skew 0.251 ns and clock slew
82.7 ps. A second run (``--only placement,macros,grid,routing,antenna``)
passed every item, with no router violation and utilization 67.7%.

The sign-off database reader could not read the first DEF, because its
technology LEF names the TopVia1 rule ``viagen56`` where the kit's names it
``viaTop1Array``. The finishing stage now writes rule-generated vias as
plain rectangles.
