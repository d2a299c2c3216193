* Netlist for VDD on default
* Written by make em-network-case: scripts/pg_network.tcl on ir/VDD.tcl

* Resistive network
R0 Node_M1_3500_6000 Node_M1_3700_6000 R=1.666667e-02
R1 Node_M1_3500_6000 ITermNode_M1_6025_6300 R=1.000000e-03
R2 Node_M1_3700_6000 Node_M1_6000_6000 R=5.750000e-01
R3 Node_M1_3700_6000 Node_M2_5000_6000 R=1.000000e+00
R4 Node_M1_6000_6000 ITermNode_M1_6025_6300 R=1.000000e-03
R5 Node_M1_6000_6000 Node_M1_6200_6000 R=1.818182e-02
R6 ITermNode_M1_6025_6300 Node_M1_6000_6000 R=1.000000e-03
R7 ITermNode_M1_6025_6300 Node_M1_8300_6000 R=1.000000e-03
R8 Node_M1_6200_6000 Node_M1_8300_6000 R=5.250000e-01
R9 Node_M1_8300_6000 Node_M1_8500_6000 R=1.538462e-02
R10 Node_M1_8500_6000 Node_M1_8700_6000 R=1.666667e-02
R11 Node_M1_8500_6000 ITermNode_M1_11025_5700 R=1.000000e-03
R12 Node_M1_8700_6000 Node_M1_11000_6000 R=5.750000e-01
R13 Node_M1_11000_6000 ITermNode_M1_11025_5700 R=1.000000e-03
R14 Node_M1_11000_6000 Node_M1_11200_6000 R=1.818182e-02
R15 ITermNode_M1_11025_5700 Node_M1_11000_6000 R=1.000000e-03
R16 ITermNode_M1_11025_5700 Node_M1_13300_6000 R=1.000000e-03
R17 Node_M1_11200_6000 Node_M1_12500_6000 R=3.250000e-01
R18 Node_M1_12500_6000 Node_M1_12700_6000 R=1.666667e-02
R19 Node_M1_12500_6000 ITermNode_M1_15025_6300 R=1.000000e-03
R20 Node_M1_12700_6000 Node_M1_13300_6000 R=1.500000e-01
R21 Node_M1_13300_6000 Node_M1_13500_6000 R=1.538462e-02
R22 Node_M1_13500_6000 Node_M1_15000_6000 R=3.750000e-01
R23 Node_M1_15000_6000 ITermNode_M1_15025_6300 R=1.000000e-03
R24 Node_M1_15000_6000 Node_M1_15200_6000 R=1.818182e-02
R25 ITermNode_M1_15025_6300 Node_M1_15000_6000 R=1.000000e-03
R26 ITermNode_M1_15025_6300 Node_M1_17300_6000 R=1.000000e-03
R27 Node_M1_15200_6000 Node_M1_16600_6000 R=3.500000e-01
R28 Node_M1_16600_6000 ITermNode_M1_16725_5800 R=1.000000e-03
R29 Node_M1_16600_6000 Node_M1_16800_6000 R=1.666667e-02
R30 ITermNode_M1_16725_5800 Node_M1_16600_6000 R=1.000000e-03
R31 Node_M1_16800_6000 Node_M1_17300_6000 R=1.250000e-01
R32 Node_M1_17300_6000 Node_M1_17500_6000 R=1.538462e-02
R33 Node_M1_17500_6000 Node_M1_20000_6000 R=6.250000e-01
R34 Node_M1_20000_6000 Node_M1_22500_6000 R=6.250000e-01
R35 Node_M1_20000_6000 Node_M2_20000_6000 R=1.000000e+00
R36 Node_M1_22500_6000 Node_M1_22700_6000 R=1.666667e-02
R37 Node_M1_22500_6000 ITermNode_M1_25025_5700 R=1.000000e-03
R38 Node_M1_22700_6000 Node_M1_25000_6000 R=5.750000e-01
R39 Node_M1_25000_6000 ITermNode_M1_25025_5700 R=1.000000e-03
R40 Node_M1_25000_6000 Node_M1_25200_6000 R=1.818182e-02
R41 ITermNode_M1_25025_5700 Node_M1_25000_6000 R=1.000000e-03
R42 ITermNode_M1_25025_5700 Node_M1_27300_6000 R=1.000000e-03
R43 Node_M1_25200_6000 Node_M1_26600_6000 R=3.500000e-01
R44 Node_M1_26600_6000 ITermNode_M1_26725_6200 R=1.000000e-03
R45 Node_M1_26600_6000 Node_M1_26800_6000 R=1.666667e-02
R46 ITermNode_M1_26725_6200 Node_M1_26600_6000 R=1.000000e-03
R47 Node_M1_26800_6000 Node_M1_27300_6000 R=1.250000e-01
R48 Node_M1_27300_6000 Node_M1_27500_6000 R=1.538462e-02
R49 Node_M1_27500_6000 Node_M1_29550_6000 R=5.125000e-01
R50 Node_M1_29550_6000 Node_M1_31600_6000 R=5.125000e-01
R51 Node_M1_31600_6000 ITermNode_M1_31725_5800 R=1.000000e-03
R52 Node_M1_31600_6000 Node_M1_31800_6000 R=1.666667e-02
R53 ITermNode_M1_31725_5800 Node_M1_31600_6000 R=1.000000e-03
R54 Node_M1_31800_6000 Node_M1_33600_6000 R=4.500000e-01
R55 Node_M1_33600_6000 ITermNode_M1_33725_6200 R=1.000000e-03
R56 Node_M1_33600_6000 Node_M1_33800_6000 R=1.666667e-02
R57 ITermNode_M1_33725_6200 Node_M1_33600_6000 R=1.000000e-03
R58 Node_M1_33800_6000 Node_M1_36400_6000 R=6.500000e-01
R59 Node_M1_33800_6000 Node_M2_35000_6000 R=1.000000e+00
R60 Node_M2_5000_700 Node_M2_5000_3250 R=3.187500e-01
R61 Node_M2_5000_700 Node_M3_5000_700 R=1.000000e+00
R62 Node_M2_5000_3250 Node_M2_5000_6000 R=3.437500e-01
R63 Node_M2_20000_700 Node_M2_20000_3250 R=3.187500e-01
R64 Node_M2_20000_700 Node_M3_16000_700 R=1.000000e+00
R65 Node_M2_20000_3250 Node_M2_20000_6000 R=3.437500e-01
R66 Node_M2_35000_700 Node_M2_35000_3250 R=3.187500e-01
R67 Node_M2_35000_700 Node_M3_35000_700 R=1.000000e+00
R68 Node_M2_35000_3250 Node_M2_35000_6000 R=3.437500e-01
R69 Node_M3_5000_700 Node_M3_16000_700 R=2.200000e-01
R70 Node_M3_16000_700 BPinNode_M3_20000_700 R=1.000000e-03
R71 Node_M3_16000_700 Node_M3_26000_700 R=2.000000e-01
R72 Node_M3_26000_700 Node_M3_35000_700 R=1.800000e-01

* Sinks
* Sink for ff0/VDD
I0 ITermNode_M1_11025_5700 0 DC 1.000e-04
* Sink for i0/VDD
I1 ITermNode_M1_16725_5800 0 DC 2.500e-05
* Sink for ff1/VDD
I2 ITermNode_M1_25025_5700 0 DC 8.333e-05
* Sink for i1/VDD
I3 ITermNode_M1_31725_5800 0 DC 1.667e-05
* Sink for ff2/VDD
I4 ITermNode_M1_6025_6300 0 DC 7.500e-05
* Sink for ff3/VDD
I5 ITermNode_M1_15025_6300 0 DC 1.167e-04
* Sink for i2/VDD
I6 ITermNode_M1_26725_6200 0 DC 3.333e-05

* Sources
V0 Node_M3_5000_700 0 DC 1.200000
V1 Node_M3_16000_700 0 DC 1.200000
V2 Node_M3_26000_700 0 DC 1.200000
V3 Node_M3_35000_700 0 DC 1.200000

* Footer
.OPTION NUMDGT=6
.OP
.SAVE TYPE=IC FILE=compare.ic
.END

