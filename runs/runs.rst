Runs
====

Each row is one run of the layout flow. Slacks are at the slow corner with
ideal clocks, and overflow is that of the global route of the placed design.
Routed runs give sign-off's worst setup slack and total of the functional
mode at the slow corner, the worst hold over all modes and corners, the
overflow of the flow's global route against its adjusted capacity, and the
router's violations.

===========  ==========  ===========  ========  ==========  ======  ==========  =========  =================  ======
run          date        stage        WNS (ns)  TNS (ns)    hold    overflow    DRC        area (um2)         commit
===========  ==========  ===========  ========  ==========  ======  ==========  =========  =================  ======
placement-1  2026-12-21  placement    -0.898    -4.4        not     4,698       not        3,092,176
                                                            run                 routed
route-1      2026-12-21  GDS          -4.177    -19.4       -1.034  8,374       0          3,354,515
route-2      2026-12-21  GDS          -4.338    -38.8       -1.156  10,335      0          3,363,926
route-3      2026-12-21  GDS          -4.380    -5.7        -1.146  19,062      0          3,388,695
route-4      2026-12-21  GDS          -4.213    -4.4        -0.878  16,555      0          3,383,355
route-5      2026-12-21  GDS          -1.607    -1.7        +0.047  9,514       0          3,427,155
route-6      2026-12-21  GDS          -2.100    -2.1        +0.106  8,619       0          3,429,814
placement-2  2026-12-21  placement    +0.164    0.0         not     4,944       not        3,333,100          db2e185
                                                            run                 routed
route-7      2026-12-21  GDS          -0.206    -1.5        +0.074  not kept    0          3,431,916          c0fad7d
route-8      2026-12-21  GDS          -0.159    -0.3        +0.081  not kept    0          not kept           1a36510
route-9      2026-12-21  GDS          +0.135    0.0         +0.042  15,896      0          3,410,859          trial
route-10     2026-12-21  GDS          -0.408    -40.4       +0.034  16,412      0          3,425,090          trial
route-11     2026-12-21  GDS          +0.108    0.0         +0.042  not kept    0          not kept           trial
route-12     2026-12-21  GDS          +0.108    0.0         +0.050  15,896      0          3,410,602          b5481d0
route-13     2026-12-21  GDS          +0.107    0.0         +0.055  15,710      0          3,415,648          1f134a9
eco-r1       2026-12-21  ECO, GDS     +0.323    0.0         +0.101  ECO         0          3,506,417          trial
eco-r2       2026-12-21  ECO, GDS     +0.340    0.0         +0.150  ECO         0          3,583,048          trial
eco-try5     2026-12-21  ECO, GDS     +0.208    0.0         +0.088  ECO         0          3,486,424          trial
eco-try7     2026-12-21  ECO, GDS     +0.284    0.0         +0.144  ECO         0          3,624,275          98fca05
release-1.1  2026-12-22  ECO, GDS     +0.284    0.0         +0.144  ECO         0          3,624,275          04fd467
release-1.1  2026-12-22  ECO, GDS     +0.284    0.0         +0.144  ECO         0          3,624,275          121f182
eco2-r1      2026-12-22  ECO, GDS     \-        \-          \-      ECO         0          3,652,075          24b0aa4
release-1.2  2026-12-22  ECO, GDS     +0.284    0.0         +0.144  ECO         0          3,652,075          02f477b
eco3-hold    2026-12-23  ECO round    +0.283    0.0         +0.158  ECO         0          3,516,361          f93e8b2
eco3-size    2026-12-23  ECO round    \-        \-          \-      ECO         21,        \-                 f1ae870
                                                                                stopped
eco3-clock   2026-12-23  ECO round    +0.314    0.0         +0.167  ECO         0          3,512,774          f93e8b2
release-1.3  2026-12-23  ECO, GDS     +0.276    0.0         +0.135  ECO         0          3,512,774          f93e8b2
eco4-t1      2026-12-24  ECO round    -1.395    -2.7        +0.181  ECO         0          3,652,075          trial
eco4         2026-12-24  ECO round    -1.305    -2.6        +0.167  ECO         0          3,512,774          026525a
release-1.4  2026-12-24  ECO, GDS     -1.247    -2.5        +0.135  ECO         0          3,512,774          7c41358
===========  ==========  ===========  ========  ==========  ======  ==========  =========  =================  ======

For routes 7 to 13 the overflow and area were read afterwards from the
flow's logs of the build folders that a whole or partial sign-off run
had judged, matched by the hash of the routed DEF. Routes 8 and 11 were
built in folders that later routes reused, so their logs were not kept.
The area of route 7 is sign-off's cell and macro area in whole run 2,
which equals the flow's figure wherever both were kept. Route 9's grid
takes 4.5% of the global router's capacity (3,402,799 tracks before,
3,250,445 after), and its overflow rose from about 9,000 to 16,000 with
it. Detailed routing still ends with no violation.

Placement 2 is the placed design of the RTL after the input-ring and
decision stages (``make flow`` on the working tree of commit ``db2e185``);
its figure is the worst slack after the placement repair, with no path
failing. Routes 7 to 13 are described in ``route-7.rst``, route 9 also in
``grid-1.rst``. Trial rows were made from the working tree with changes
that were taken back. Whole sign-off runs are recorded in ``signoff-1.rst``
to ``signoff-6.rst`` and ``release-1.0.rst``; run 6 judges the flow's
layout of the mended RTL of release 1.4 and has no row in the table. Runs
5 and release 1.0 rebuilt route 13 from a clean clone (commit ``74899b3``), with a DEF of the
same content.

The ECO rows are rounds of ``make eco`` on the routed database of release
1.0 (``runs/eco-1.rst``), with sign-off's slack from
``--only timing,electrical,frozen``. Their routes are incremental, so no
global overflow is given. The area is the standard cells without fill and
decoupling cells, as the round's report gives it, and the macros. Rounds
r1 to try5 ran from working trees with settings that later rounds
changed; try7 is the round of commit ``98fca05``. Release 1.1 is the same
round rebuilt by ``make signoff ECO=eco1`` on a clean clone of ``04fd467``
(whole run 6, ``release-1.1.rst``), with a fill that keeps within 5 um;
its DEF has the SHA-256 ``34488b17...``. The second release 1.1 row is the
same round with Metal2 to Metal4 filled by ``eco/metal_fill.py`` in the
GDS, rebuilt by ``make signoff ECO=eco1`` on a clean clone of ``121f182``
(whole run 7); its DEF (``5debee7d...``) differs from run 6's only in the
flow's fill of those layers, which it no longer has, and its slacks are
the same.

The ECO 2 rows are ``make eco2`` on the routed database of release 1.1
(``runs/eco-2.rst``). Round eco2-r1 routed clean, but the sign-off could
not read its netlist, whose tie nets had the names of their tie cells, so
it has no sign-off slack. Release 1.2 is the round with renamed tie nets,
rebuilt by ``make signoff ECO=eco2`` on a clean clone of ``02f477b``
(``release-1.2.rst``); its DEF has the SHA-256 ``49b35c33...``.

The ECO 3 rows are the rounds of ``make eco3`` on the routed database of
release 1.2 (``runs/eco-3.rst``). Their slacks are the router's extraction
at the end of each round, which read release 1.2 0.031 ns (setup) and
0.037 ns (hold) above the sign-off, and their area is the round's report
with the macros. Rounds hold and clock were built on the clean clone of
release 1.3 and gave the figures of their development builds; round size
was built once from commit ``f1ae870``, on the hold round of that commit,
and stopped after three detailed routes left 72, 27 and 21 violations, so
it has no slack. Release 1.3 is round clock with the fill and the finish,
built and judged by ``make signoff ECO=eco3`` on the clean clone
(``release-1.3.rst``); its DEF has the SHA-256 ``72681e11...``.

The ECO 4 rows are ``make eco4`` (``runs/eco-4.rst``). From release 1.4 on
the setup figures are those of ``jtag_tdo`` and ``jtag_tdo_en``, timed
against the rising edge at which they are sampled; the register paths of
release 1.4 meet at +0.281 ns. Trial t1 ran on the routed database of
release 1.2 from a working tree, with the first patch of the TAP request,
which was wrong, and the router's extraction; round eco4 is the round of
commit ``026525a`` on release 1.3. Release 1.4 is that round with the
fill and the finish, built and judged by ``make signoff ECO=eco4`` on a
clean clone (``release-1.4.rst``), with sign-off's figures; its DEF has
the SHA-256 ``1f1652fa...``.
