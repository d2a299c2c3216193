* Netlist for VSS on default

* Resistive network

* Sinks

* Sources

* Footer
.OPTION NUMDGT=6
.OP
.END
