Routes 7 to 13: sign-off timing after routing
=============================================

Route 7 is the layout of commit ``c0fad7d``, which whole run 2
(``runs/signoff-2.rst``) judged. Routes 8 to 12 were each judged with
``signoff run signoff/ldpc_dec.toml --only slack,electrical`` in a folder of
their own. All have 0 router violations and pass antenna repair.

Route 7 missed setup by 0.206 ns in a zone adder path, which the flow's own
report gave +0.223 ns, and had one pin over its capacitance limit. Route 8
(the BIST change, commit ``1a36510``) missed by 0.159 ns on a sequencer path
and had two pins over the capacitance limit, while the flow's report read
+0.270 ns. Its path shows the cause:

.. code-block:: text

   5  194.1548    0.6307    0.8061    3.3575 ^ u_core.u_sequencer.write_valid$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)
   2  231.7319    1.1606    1.1870    4.5444 v _097738_/Y (sg13g2_nand2_2)
   ...
                                      -0.1587   slack (VIOLATED)

Long nets with weak drivers are slower at sign-off's slow corner, which
takes 1.12 times the nominal capacitance of the kit's extraction rules. The
flow's routed repair extracted with the nominal rules and a 0.5 ns setup
margin in their place, but stopped short of that margin when a round gained
too little (``RCX-0970``), and it never saw the capacitance misses, since
repair of the limits runs only where a limit is broken on its own wires.
Route 8 also lost its ``jtag_trst_n`` input buffer to timing repair, which
sign-off's port-buffer item failed.

Route 9 (``build/g1``) was the first with the new grid (``runs/grid-1.rst``)
and the clock port buffers. It met setup at sign-off (+0.135 ns) and kept
its port buffers, but still had two pins 1 to 3% over the capacitance limit
(``load_slew18152/X`` 309.3 fF). Route 10 raised the placement's
capacitance margin from 15 to 25% and kept every port buffer from repair:
its routed repair began 0.7 ns short instead of 0.01 ns, and sign-off read
-0.408 ns over 320 endpoints, so both changes were taken back. Route 11
extracted every net exactly in the routed repair, with no other change: the
repair still saw no pin over a limit.

Route 12 runs the routed repair with extraction rules whose capacitance is
1.12 times the kit's (``scripts/scale_rcx.py``), as sign-off's slow corner,
with margins of 0.15 ns for setup, 0.12 ns for hold and 5% for
capacitance. The repair began with six pins over their limit and -0.439 ns
and ended with none and +0.176 ns, and sign-off's slack and electrical
checks pass in every mode and corner.

===========  ==============  ==========  =========  ====================  ================
route        flow setup      sign-off    sign-off   capacitance and       layout
             (ns)            setup (ns)  hold (ns)  slew misses
===========  ==============  ==========  =========  ====================  ================
7            +0.223          -0.206      +0.074     1                     ``c0fad7d``
8            +0.270          -0.159      +0.081     2, port buffer        ``1a36510``
9            +0.379          +0.135      +0.042     2                     grid, port buffers
10           +0.096          -0.408      +0.034     2 slew                margins of 25%
11           +0.379          +0.108      +0.042     2                     exact extraction
12           +0.237          +0.108      +0.050     0                     slow-corner rules
13           +0.220          +0.107      +0.055     0                     port buffer rows
===========  ==============  ==========  =========  ====================  ================

Route 13 moves only the clock port buffers. The EM check of route 12 found
the wire from the ``s_axi_aclk`` port 6.40 um at default width: the port
buffer had been legalized two rows above its pin, because the twelve
buffers of the AXI delay chain, which the tree needs in front of its root,
stood around the port. The buffer now goes into the row of its pin and the
chain 40 um further in (``CLOCK_CHAIN_OFFSET``), and the wire from the port
runs straight along Metal3, with 0.84 um at default width.

The flow setup figure is that of the flow's final report, on nominal
wires. Route 12 is the layout of commit ``b5481d0``, judged in whole run 3
(``runs/signoff-3.rst``), and route 13 that of commit ``1f134a9``, judged in
whole run 4 (``runs/signoff-4.rst``). A build of the same commit from an empty folder,
and one with the outline fixed at RTL freeze, gave a byte-identical DEF and
netlist.
