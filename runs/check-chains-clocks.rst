Checks of the scan chains, the clock tree and the utilization
=============================================================

The floorplan check now follows the scan chains of a placed or a routed
layout, and the clock check gives the utilization of the routed core. Both
print their results as lines of the form ``figure: NAME VALUE UNIT``, which
can be quoted here and in the runs table. The runs below were made with two
threads on the final DEF (``build/ldpc_dec/final/ldpc_dec.def``) of the
layout of commit ``6e4d5a3``, and the figures were taken again on the layout
of commit ``1a36510``.

Scan chains
-----------

Each chain is walked from ``scan_in[i]`` to ``scan_out[i]`` through its
flops, its lockup latches and the buffers, inverters and hold delay cells
that repair puts between them. The clock pin of every flop is traced back
through the tree's buffers and inverters and the clock gates to its port
(``clk``, ``s_axi_aclk`` or ``jtag_tck``), and the count of inverters gives
its edge. A lockup latch is required where a rising-edge flop is followed
by a flop on another clock or on the falling edge, and it must be clocked
from the first flop's clock. A latch anywhere else is a fault, and so is a
flop on the falling edge of one clock followed by the falling edge of
another. A falling-edge flop passes its bit to a rising-edge flop half a
period later, so the step from the TAP's falling-edge flops to its
rising-edge ones needs no latch.

The last flop of each chain must not be the first stage of a synchronizer,
and neither may a flop in front of a lockup latch, because the latch is
transparent in function mode and would load the first stage a second time.
The check reads the instances of ``ldpc_sync`` and ``ldpc_reset_sync``
from the RTL and takes ``first_stage`` and ``stage[0]`` of each. It fails
if an instance has no such flop in the layout, so that a change of names
can't pass unnoticed. A last flop that samples a flop of another clock
counts as a first stage too.

On the placed DEF, ``make check-floorplan`` runs every item, as before. On
the routed DEF, the placed utilization can't hold, because the fill cells
count as cells (0.964 against the limit of 0.75). There
``make check-floorplan CHECK_DEF=build/ldpc_dec/final/ldpc_dec.def`` runs
the chain group alone, which the first line of its output states. You can
choose the groups yourself with ``FLOORPLAN_CHECKS`` (``floorplan``,
``chains`` or both).

.. code-block:: text

   check: groups chains on /work/main/build/ldpc_dec/final/ldpc_dec.def
   figure: chain_5_lockups 2 latches
   figure: chain_9_lockups 2 latches
   figure: chain_repeaters 3046 cells
   check: PASS scan chains: lengths 974 to 975, 15594 of 15594 scan flops on 16 chains
   check: PASS lockup latches: latches 4, clock changes 4, edge changes 1, pairs on one clock edge 15573, faults 0
   check: PASS chain ends: 16 chain ends and 4 latch inputs, 0 on a first stage, 22 first-stage flops of 5 synchronizers

Chains 0 to 9 hold 975 flops and chains 10 to 15 hold 974. Chain 5 holds
the TCK run, and chain 9 holds the AXI run, each with a latch on the way in
and on the way out. The routed chains cross 3,046 buffers, inverters and
delay cells, against 1,545 in the placed layout. Before this change the
walk stopped at the first hold delay cell of the routed layout and found
476 flops.

Clock tree and utilization
--------------------------

``make check-clocks`` times the tree at the slow corner, from extracted
wires where the input is routed. It fails on any of the following:

* a clock that reaches no register, or whose arrivals are all zero
* an insertion delay over 3.0 ns, registers and SRAM clock pins taken together
* a mean arrival of ``s_axi_aclk`` more than 0.3 ns from that of ``clk``
* an SRAM clock pin later than the mean of the ``clk`` registers
* a register at a data port more than 0.5 ns from the mean of its clock
* a trunk net without a non-default rule at least twice the width and
  spacing on Metal2 to Metal5

The utilization is the standard-cell area over the core less the macros.
Fill, tap and decap cells are counted apart and added for the second
figure. The figures go to the output and to the report.

==============================  ===========  ===========
figure                          6e4d5a3      1a36510
==============================  ===========  ===========
clk_insertion (ns)              2.436        2.382
clk_skew (ns)                   0.218        0.254
clk_sram_insertion (ns)         2.188        2.041
clk_sram_lead (ns)              0.115        0.189
s_axi_aclk_insertion (ns)       2.244        2.035
s_axi_aclk_offset (ns)          -0.068       -0.202
jtag_tck_insertion (ns)         0.510        0.578
port_register_gap (ns)          0.083        0.110
clk_trunk_nets                  4            4
s_axi_aclk_trunk_nets           19           16
core_area (um2)                 5,263,983    5,263,983
macro_area (um2)                1,448,711    1,448,711
cell_area (um2)                 1,983,205    1,977,070
fill_area (um2)                 1,642,687    1,648,821
cell_utilization (%)            52.0         51.8
cell_utilization_with_fill (%)  95.0         95.0
==============================  ===========  ===========

The AXI clock's mean arrival moved from 0.068 to 0.202 ns before that of
``clk``, within the limit of 0.3 ns but with less to spare.

The remaining 5 % of the core beside the macros lies mostly in the 10 um
halos around the macros, which take neither cells nor fill.

Self-tests
----------

``scripts/bad_def.tcl`` makes three faulty copies of the routed DEF in
``build/ldpc_dec/selftest``. ``make check-floorplan-selftest`` and
``make check-clocks-selftest`` pass only if the check fails on each copy
with exactly the failure lines named.

* ``lockup`` takes out the latch ``scan_lockup_5_0`` and joins its chain
  across it.
* ``sync_end`` swaps the last flop of chain 0 and
  ``u_sync_bist_request.first_stage`` on the chains.
* ``trunk`` puts two ``sg13g2_dlygate4sd3_1`` cells between the ``clk``
  port and its first buffer, on the trunk rule, and routes them in place,
  so the extraction sees a sound routed layout.

.. code-block:: text

   check: chain 5: u_axi_regs.commit_iterations_stage[2]$_DFF_PP0_ to u_tap.tdo$_DFF_NN0_: clk rise to jtag_tck fall without a lockup latch
   check: FAIL lockup latches: latches 3, clock changes 4, edge changes 1, pairs on one clock edge 15573, faults 1

   check: chain 0 ends on u_sync_bist_request.first_stage$_DFF_P_, first stage of u_sync_bist_request
   check: FAIL chain ends: 16 chain ends and 4 latch inputs, 1 on a first stage, 22 first-stage flops of 5 synchronizers

   clocks: FAIL clk insertion delay 3.794 ns is over 3.0 ns
   clocks: FAIL s_axi_aclk mean is -1.427 ns from clk's, over 0.3 ns

Run times
---------

=======================================================  ========  ========
command                                                  verdict   time (s)
=======================================================  ========  ========
``make check-floorplan`` on the placed DEF               pass      2.8
``make check-floorplan`` on the routed DEF (chains)      pass      2.0
``make check-clocks`` on the routed DEF                  pass      23.5
``make check-floorplan-selftest`` (two faulty DEFs)      pass      5.8
``make check-clocks-selftest`` (one faulty DEF, routed)  pass      24.8
=======================================================  ========  ========

The self-test times include making the faulty DEFs (about 1 s each for the
chains, 9 s for the trunk, most of it routing). The placed DEF was that of
a second build of the same commit.

Open points
-----------

The router's global route of the ``trunk`` copy also put an antenna jumper
on ``llr_data[92]``, which the clock check doesn't see. The lockup check
takes the clock gates as non-inverting and knows only the kit's buffer,
inverter, delay and gate cells in a clock path. A clock traced to any
other cell fails with the cell's name. The chain ends are not checked
against port-fed flops, which the stitching also avoids.

The layout of commit ``6e4d5a3`` had the latch ``scan_lockup_9_1`` right
behind ``u_reset_axi.stage[0]``, the first stage of the AXI reset
synchronizer, which sign-off's crossings check also failed. The chain-end
item was extended to the flops in front of lockup latches, and on that
layout it fails as it should:

.. code-block:: text

   check: chain 9 feeds a lockup latch from u_reset_axi.stage[0]$_DFF_P_, first stage of u_reset_axi
   check: FAIL chain ends: 16 chain ends and 4 latch inputs, 1 on a first stage, 22 first-stage flops of 5 synchronizers

The stitcher now keeps first stages away from lockup latches, and the
layout of commit ``1a36510`` passes the item.
