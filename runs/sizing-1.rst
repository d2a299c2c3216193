Sizing 1: PAIRS from the first full synthesis
=============================================

The requirements plan about 102,000 cells at 32 update-unit pairs, and let
``PAIRS`` move within 25 to 40 after the first synthesis, to come nearest to
that estimate. The whole RTL was synthesized at the slow corner with the
project's synthesis script (``make synth``, registers kept, technology LEF for
wire loads), at PAIRS 32 and 40.

Results
-------

=========================================  ============  ============
figure                                     PAIRS 32      PAIRS 40
=========================================  ============  ============
cells, total                               77,692        92,333
cells, without buffers and ties            75,467        89,477
buffers                                    2,207         2,838
flip-flops                                 14,285        14,954
clock gates                                15            15
standard-cell area (mm2)                   1.311         1.481
macro area (mm2)                           1.449         1.449
=========================================  ============  ============

The node rings, their taps and the periphery are the same at every PAIRS, and
each pair of update units with its zone sums costs about 1,800 cells. At 32
pairs the block is 24% under the estimate, and even the top of the range
leaves it 9.5% under. The estimate is therefore high for this architecture,
and the function is not padded to reach it.

Decision
--------

``PAIRS`` is set to 40, the value nearest to 102,000 cells. The plan allows a
value above 32 only once global routing at the middle cut passes. The placed
design at PAIRS 40 (``make BUILD_DIR=build/p40 RTL_DEFINES="-define
LDPC_PAIRS=40" flow``) gave:

=========================================  ============  ============
figure (placed, slow corner, ideal clocks) PAIRS 32      PAIRS 40
=========================================  ============  ============
nets across the middle cut                 2,453         2,697
Metal3 tracks used at the cut              47.2%         50.5%
Metal5 tracks used at the cut              49.8%         52.7%
global-route overflow, whole die           4,698         11,574
worst setup slack (ns)                     -0.898        -0.025
=========================================  ============  ============

The middle cut carries 2,697 nets on 5,438 tracks of Metal3 and Metal5, and
no overflowing routing cell lies near it. The overflow of both runs sits at
the west strip's channel mouths and in the west logic column (x below 900 um),
which the placement work has to cure at any PAIRS. A clean frame takes 66
cycles at PAIRS 40 against 73 at 32, which widens the margin to the 96-cycle
frame interval.

Not checked in this run: hold, the clock tree and detailed routing.
