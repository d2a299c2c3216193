* Netlist for VSS on default

* Resistive network
R0 Node_M1_3500_10000 Node_M1_3700_10000 R=1.666667e-02
R1 Node_M1_3500_10000 ITermNode_M1_5975_9700 R=1.000000e-03
R2 Node_M1_3700_10000 Node_M1_5900_10000 R=5.500000e-01
R3 Node_M1_4750_2000 Node_M1_8500_2000 R=9.375000e-01
R4 Node_M1_5900_10000 ITermNode_M1_5975_9700 R=1.000000e-03
R5 Node_M1_5900_10000 Node_M1_6100_10000 R=1.818182e-02
R6 ITermNode_M1_5975_9700 Node_M1_8200_10000 R=1.000000e-03
R7 Node_M1_6100_10000 Node_M1_8200_10000 R=5.250000e-01
R8 Node_M1_8200_10000 Node_M1_8400_10000 R=1.538462e-02
R9 Node_M1_8400_10000 Node_M1_10450_10000 R=5.125000e-01
R10 Node_M1_8400_10000 Node_M2_10000_10000 R=1.000000e+00
R11 Node_M1_8500_2000 Node_M1_8700_2000 R=1.666667e-02
R12 Node_M1_8500_2000 ITermNode_M1_10975_2300 R=1.000000e-03
R13 Node_M1_8700_2000 Node_M1_10900_2000 R=5.500000e-01
R14 Node_M1_8700_2000 Node_M2_10000_2000 R=1.000000e+00
R15 Node_M1_10450_10000 Node_M1_12500_10000 R=5.125000e-01
R16 Node_M1_10900_2000 ITermNode_M1_10975_2300 R=1.000000e-03
R17 Node_M1_10900_2000 Node_M1_11100_2000 R=1.818182e-02
R18 ITermNode_M1_10975_2300 Node_M1_13200_2000 R=1.000000e-03
R19 Node_M1_11100_2000 Node_M1_13200_2000 R=5.250000e-01
R20 Node_M1_12500_10000 Node_M1_12700_10000 R=1.666667e-02
R21 Node_M1_12500_10000 ITermNode_M1_14975_9700 R=1.000000e-03
R22 Node_M1_12700_10000 Node_M1_14900_10000 R=5.500000e-01
R23 Node_M1_13200_2000 Node_M1_13400_2000 R=1.538462e-02
R24 Node_M1_13400_2000 Node_M1_16600_2000 R=8.000000e-01
R25 Node_M1_14900_10000 ITermNode_M1_14975_9700 R=1.000000e-03
R26 Node_M1_14900_10000 Node_M1_15100_10000 R=1.818182e-02
R27 ITermNode_M1_14975_9700 Node_M1_17200_10000 R=1.000000e-03
R28 Node_M1_15100_10000 Node_M1_17200_10000 R=5.250000e-01
R29 Node_M1_16600_2000 ITermNode_M1_16725_2200 R=1.000000e-03
R30 Node_M1_16600_2000 Node_M1_16800_2000 R=1.666667e-02
R31 Node_M1_16800_2000 Node_M1_19650_2000 R=7.125000e-01
R32 Node_M1_17200_10000 Node_M1_17400_10000 R=1.538462e-02
R33 Node_M1_17400_10000 Node_M1_22000_10000 R=1.150000e+00
R34 Node_M1_19650_2000 Node_M1_22500_2000 R=7.125000e-01
R35 Node_M1_22000_10000 Node_M1_26600_10000 R=1.150000e+00
R36 Node_M1_22500_2000 Node_M1_22700_2000 R=1.666667e-02
R37 Node_M1_22500_2000 ITermNode_M1_24975_2300 R=1.000000e-03
R38 Node_M1_22700_2000 Node_M1_24900_2000 R=5.500000e-01
R39 Node_M1_24900_2000 ITermNode_M1_24975_2300 R=1.000000e-03
R40 Node_M1_24900_2000 Node_M1_25100_2000 R=1.818182e-02
R41 ITermNode_M1_24975_2300 Node_M1_27200_2000 R=1.000000e-03
R42 Node_M1_25100_2000 Node_M1_27200_2000 R=5.250000e-01
R44 Node_M1_26600_10000 Node_M1_26800_10000 R=1.666667e-02
R45 Node_M1_26800_10000 Node_M1_30000_10000 R=8.000000e-01
R46 Node_M1_27200_2000 Node_M1_27400_2000 R=1.538462e-02
R47 Node_M1_27400_2000 Node_M1_29500_2000 R=5.250000e-01
R48 Node_M1_29500_2000 Node_M1_31600_2000 R=5.250000e-01
R49 Node_M1_30000_10000 Node_M1_33600_10000 R=9.000000e-01
R50 Node_M1_30000_10000 Node_M2_30000_10000 R=1.000000e+00
R51 Node_M1_31600_2000 ITermNode_M1_31725_2200 R=1.000000e-03
R52 Node_M1_31600_2000 Node_M1_31800_2000 R=1.666667e-02
R53 Node_M1_31600_2000 Node_M2_30000_2000 R=1.000000e+00
R54 Node_M1_31800_2000 Node_M1_35400_2000 R=9.000000e-01
R55 Node_M1_33600_10000 ITermNode_M1_33725_9800 R=1.000000e-03
R56 Node_M1_33600_10000 Node_M1_33800_10000 R=1.666667e-02
R57 Node_M1_33800_10000 Node_M1_36400_10000 R=6.500000e-01
R58 Node_M2_10000_2000 Node_M2_10000_7100 R=6.375000e-01
R59 Node_M2_10000_7100 Node_M2_10000_10000 R=3.625000e-01
R60 Node_M2_10000_10000 Node_M3_6000_12000 R=1.000000e+00
R61 Node_M2_30000_2000 Node_M2_30000_7100 R=6.375000e-01
R62 Node_M2_30000_7100 Node_M2_30000_10000 R=3.625000e-01
R63 Node_M2_30000_10000 Node_M3_26000_12000 R=1.000000e+00
R64 Node_M3_6000_12000 Node_M3_16000_12000 R=2.000000e-01
R65 Node_M3_16000_12000 BPinNode_M3_20000_12000 R=1.000000e-03
R66 Node_M3_16000_12000 Node_M3_26000_12000 R=2.000000e-01
R67 Node_M3_26000_12000 Node_M3_36000_12000 R=2.000000e-01

* Sinks
* Sink for ff0/VSS
I0 ITermNode_M1_10975_2300 0 DC 1.000e-04
* Sink for i0/VSS
I1 ITermNode_M1_16725_2200 0 DC 2.500e-05
* Sink for ff1/VSS
I2 ITermNode_M1_24975_2300 0 DC 8.333e-05
* Sink for i1/VSS
I3 ITermNode_M1_31725_2200 0 DC 1.667e-05
* Sink for ff2/VSS
I4 ITermNode_M1_5975_9700 0 DC 7.500e-05
* Sink for ff3/VSS
I5 ITermNode_M1_14975_9700 0 DC 1.167e-04
* Sink for i2/VSS
I6 ITermNode_M1_26725_9800 0 DC 3.333e-05

* Sources
V0 Node_M3_6000_12000 0 DC 0.000000
V1 Node_M3_16000_12000 0 DC 0.000000
V2 Node_M3_26000_12000 0 DC 0.000000
V3 Node_M3_36000_12000 0 DC 0.000000

* Footer
.OPTION NUMDGT=6
.OP
.SAVE TYPE=IC FILE=compare.ic
.END

