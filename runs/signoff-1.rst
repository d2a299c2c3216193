Sign-off 1: first whole run on a routed layout
==============================================

The whole sign-off command ran on the GDS of route 4 (``build/route``, RTL of
about 08:49, before the BIST staging commit), with
``signoff run signoff/ldpc_dec.toml -D build=build/route``. It is the first
run of every check on the full-size routed block, in the modes ``func``,
``shift`` and ``bist`` at the slow, typical and fast corners.

What passed
-----------

Lock, design, bench (16 runs), coverage (lines and branches over 90%),
equivalence of the final netlist with the synthesized one, placement,
macros, grid, routing (no marker), antennas, LVS (every pin of every instance
on its net, the SRAMs as black boxes), power, parasitics, corners, clocks
(tree built, port registers near the mean arrival), the SDC, constraints and
exceptions. Many of these failed only on their pending rows, written before
any layout existed, which the command asks to remove.

What failed
-----------

.. code-block:: text

   structure  latch: scan_lockup_0_0, scan_lockup_0_1 not listed;
              unread_input: s_axi_wdata[10] ... and 19 more
   crossings  unlisted/func: 18 crossings, u_bist.done (clk) to
              u_sync_bist_status.first_stage[0] (jtag_tck) and more
   electrical capacitance: max_cap18130/X 309.8 fF (at most 300)
   slack      setup/func/slow: -4.2132 ns, scan_in[0] to u_tap.tdo/SCD
   ir         power.sources: ['TopMetal2', 490.0, 650.0] lies on no wire of VDD
   drc        rule/topmetal2_pin_Offgrid: 32 markers, supply pins off the 5 nm grid
   gatesim    fails from ones: unexpected decoded beat ffffffff at 10 ns
   rtl        2478 of 15193 registers differ: the layout is older than the RTL

Diagnosis and fixes
-------------------

* The lockup latches and the unused upper write-data bits are now listed
  under ``[[allow]]``, and the BIST status bits into the TAP as
  synchronizers.
* The capacitance miss and the scan-chain setup miss were taken up in
  routes 5 and 6: the chains now start and end at the west edge on rising
  core-clock flops, and a 15% capacitance margin holds in every repair. The
  chain paths between TCK and the core clocks are bounded in ``func`` and
  ``bist`` since.
* The supply feed points of the configuration were placeholders for an
  older outline. The rails are now fed through the block's own TopMetal2
  pins, which also sit on the 5 nm grid now.
* The bench judged outputs before the synchronized reset had acted, which a
  netlist starting from all ones shows at once. It now waits for the reset.

None of these fixes has been through a whole run yet.

Figures
-------

=====================================  ==========================
figure                                 whole run 1
=====================================  ==========================
verdict                                SIGNOFF FAIL
power at the peak-load workload        213.7 mW (clock 30.4 mW)
IR drop                                no figure (feed points)
lines and branches covered             98.4% and 95.4%
mutants caught, all and control        83.3% and 70.0%
setup, func slow (one chain path)      -4.213 ns
hold, worst of all modes               +0.054 ns (fast corner)
clock latency and skew, slow           2.244 ns and 0.672 ns
port register skew                     0.084 ns
router violations                      0
DRC markers                            32 (supply pins off grid)
utilisation                            64.7%
=====================================  ==========================

The verdict also counts the pending rows of 16 checks that passed, which
the command asks to remove; the pending list has been rewritten since. The
fault check had no entry, goals passed, and the record check needs a first
recorded run.
