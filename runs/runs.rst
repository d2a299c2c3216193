Runs
====

Each row is one run of the layout flow. Slacks are at the slow corner with
ideal clocks, and overflow is that of the global route of the placed design.

===========  ==========  ===========  ========  ==========  ======  ==========  =========  =================  ======
run          date        stage        WNS (ns)  TNS (ns)    hold    overflow    DRC        area (um2)         commit
===========  ==========  ===========  ========  ==========  ======  ==========  =========  =================  ======
placement-1  2026-12-21  placement    -0.898    -4.4        not     4,698       not        3,092,176
                                                            run                 routed
===========  ==========  ===========  ========  ==========  ======  ==========  =========  =================  ======
