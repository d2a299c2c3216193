Check of supply current density at 1.32 V and 125 C
===================================================

The supply current of the block is highest at the fast corner's 1.32 V,
and its leakage is highest at 125 C. ``make check-em`` judged the grid at
the typical power only (1.20 V, 25 C), so it now judges the current
density at both the typical current and the current of 1.32 V with the
leakage of 125 C, and prints the drop at that current too. The method is
described in ``runs/check-em.rst`` (How the figures are found).

Runs
----

The layout is route 13, the DEF of ``build/ldpc_dec`` (the same content as
that of whole run 4). The typical power and drop analysis are those of
whole run 4 (``build/signoff/whole4``). The two corner runs were made with
``power_corner`` set on the command line, each on two threads, at the
same time:

.. code-block:: text

   signoff run signoff/ldpc_dec.toml --only power,ir -D power_corner=fast_1p32V_m40C --out build/signoff/em_fast -j 2
   signoff run signoff/ldpc_dec.toml --only power -D power_corner=slow_1p08V_125C --out build/signoff/em_slow -j 2
   make check-em EM_SIGNOFF_DIR=build/signoff/whole4

The fast run took 9 min 16 s and the slow run 5 min 25 s. Both passed and
both noted that their activity comes from a run without cell delays, so
glitch power is left out. Their activity files are identical to that of
whole run 4, so only the libraries and the extraction differ. ``make em-corner-signoff`` runs the same two
commands one after the other. The check took 44 s and passes:

.. code-block:: text

   em: peak-load power 214.46 mW at corner typ_1p20V_25C (1.20 V), measured, 178.71 mA, judged at 1.25 x = 268.07 mW
   em: power 257.20 mW at corner fast_1p32V_m40C (1.32 V), measured, 257.14 mW without its leakage of 0.0628 mW
   em: leakage 0.1250 mW at slow_1p08V_125C, measured, scaled to 1.32 V cell by cell between .../sg13g2_stdcell_slow_1p08V_125C.lib (1.08 V) and .../sg13g2_stdcell_slow_1p35V_125C.lib (1.35 V), log-linear in the supply: 1.507 x on the cells, derived
   em: leakage 0.0140 mW of cells not in those libraries (2 RM_IHPSG13_1P_64x64_c2_bm_bist, 14 RM_IHPSG13_2P_256x32_c2_bm_bist) takes the same 1.507 x
   em: power 257.33 mW at 1.32 V, 125 C, derived from 257.14 mW dynamic and 0.1885 mW leakage, 194.95 mA, 1.0908 x the typical current
   em: glitch power is in neither figure, because the power check simulates the workload without cell delays
   em: VDD: worst Metal1 segment at (3446.46, 215.46), 0.757 of the limit typical, 0.826 at 1.32 V, 125 C
   ir: VDD: drop 8.70 mV at the 1.32 V, 125 C current, 10.87 mV at 1.25 x, 0.82 % of 1.32 V (not judged)
   em: VSS: TopMetal2   0.503 of the limit typical,  0.549 at 1.32 V, 125 C, TopMetal2 segment at (2330.66, 565.48), 27.062 and 29.521 mA over 8.00 um (wire) ok
   ir: VSS: drop 8.98 mV at the 1.32 V, 125 C current, 11.22 mV at 1.25 x, 0.85 % of 1.32 V (not judged)
   em: PASS

Figures
-------

The supply current at 1.32 V and 125 C is 9.1% above the typical one.
Almost all of it is dynamic power, which rises by 20% with the supply. The
derived leakage of 0.19 mW is 0.07% of the power, and it would have to be
about 14 times larger to add 1% to the current.

=================================================  ==============  ==============  =========
figure                                             typical         1.32 V, 125 C   kind
=================================================  ==============  ==============  =========
power at peak load                                 214.46 mW       257.33 mW       see above
supply current per rail, peak load                 178.71 mA       194.95 mA       derived
worst segment, share of its allowance at 1.25 x    0.757           0.826           derived
(``VDD`` Metal1 rail at (3446.46, 215.46))
worst ``VSS`` segment (Metal1 rail)                0.645           0.704           derived
TopMetal2 beside the middle ``VSS`` tap            0.503           0.549           derived
worst TopVia2 (``VDD``)                            0.392           0.428           derived
drop at 1.25 x, ``VDD``                            0.83% of 1.20   0.82% of 1.32   derived
drop at 1.25 x, ``VSS``                            0.86% of 1.20   0.85% of 1.32   derived
=================================================  ==============  ==============  =========

The share of the LEF limit is 0.42 times the share of the allowance, so
the worst rail carries 32% of its DC limit at the typical current and 35%
at the 1.32 V current. Every layer passes at both.

The drop limit of 2% stays judged at 1.25 times the typical power, where
it passes with 0.86%. At the 1.32 V current the drop rises in proportion,
but so does the supply, and the share stays at 0.85%. The ir group of the
fast run measured 8.65 mV on ``VDD`` and 8.94 mV on ``VSS`` at peak load
(0.66% and 0.68% of 1.32 V, against sign-off's 1.6%), which matches the
scaled typical drop (8.70 mV and 8.98 mV with the leakage) within 0.6%.
No limit is missed, so nothing was added to ``signoff/pending``.

Scaled and measured currents
----------------------------

The 1.32 V currents are the typical rows times one ratio. To see how far
the current moves between regions at the fast corner, the check of the
previous commit (``git show HEAD:scripts/em_check.py``) was run on the
fast run's own current files with the same options, which judges 1.25
times the fast power without the 125 C leakage:

=============================  ======================  ===================
worst segment                  typical rows scaled     fast run's own rows
=============================  ======================  ===================
``VDD`` Metal1                 0.826                   0.808
``VSS`` Metal1                 0.704                   0.712
``VDD`` TopMetal2              0.487                   0.485
``VSS`` TopMetal2              0.549                   0.547
=============================  ======================  ===================

The worst segment of the block is 2% lower in the fast run's own rows, but
the worst ``VSS`` rail is 1.1% higher. Both stay well under the allowance.

What was not checked
--------------------

* The 125 C leakage is that of the slow process. The kit has no library
  of the fast process at 125 C, and its fast library at -40 C already
  leaks 0.063 mW, half of the slow figure at 125 C.
* The SRAMs' leakage (0.014 mW at 1.08 V) takes the standard cells'
  factor, as their libraries give no second supply at 125 C.
* Glitch power is in neither figure, as in every power figure of the
  sign-off.
* ``make em-corner-signoff`` itself was not run through make. Its two
  commands were run by hand as above, with ``-j 2`` in place of the
  default ``-j 4``.

The self-test passes with two new bad cases (1.9 s):

.. code-block:: text

   em-selftest: em_corner_current fails as expected: em: FAIL VDD M1 segment at (28.00, 10.00), 1.715 mA over 0.40 um (wire): 1.021 of the limit at the 1.32 V, 125 C current
   em-selftest: em_corner_missing fails as expected: em: FAIL cannot run: build/em_selftest/em_corner_missing/fast/report.json: not readable (No such file or directory)
   em-selftest: PASS, 13 bad cases fail
