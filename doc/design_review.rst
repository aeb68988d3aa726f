.. ============================================================================
.. design_review.rst : Chengdu-WFS design review findings
.. ============================================================================

=========================
Chengdu-WFS design review
=========================

1 Scope
=======

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. Findings R1 to
R9 come from that review, findings S1 to S4 from the same kind of review of
later changes to the architecture, and findings O1 to O4 from the review of
the outline derived at RTL freeze (specification, section 8.3). Findings H1 to
H4 come from a reading of release 1.0's hand-off as a chip's integrator would
read it, findings P1 to P5 from the review of the spare-cell plan
(specification, section 16), and findings M1 to M5 from the review of the
metal-only fix of release 1.4 (specification, section 15.3), and findings
T1 to T4 from the review of release 1.5's change (specification, section
15.4). Every fix is part of the Chengdu-WFS specification and interface.

The tests named are runs of the self-checking testbench, whose case files the
reference model generates, and an assertion in the RTL. The table records what
covers each finding, not the results.

2 Findings
==========

The findings are listed below with the case that fails, its severity, the fix
and the test or run that covers it.

+------+------------------------------------+----------+----------------------------------+--------------------------+
| ID   | Failing case                       | Severity | Fix                              | Covered by               |
+======+====================================+==========+==================================+==========================+
| R1   | A beat accepted in frame 8m + 2    | High     | The writer reads both rows in a  | ``review``, one beat in  |
|      | holds positions 8m + 3 to 8m + 10, |          | free cycle of the group, merges  | each of the eight row    |
|      | lanes 3 to 7 of row m and 0 to 2   |          | the beat and writes both rows    | phases, with older       |
|      | of row m + 1. The delay macro has  |          | back in a later free cycle. A    | history read back        |
|      | no bit mask, so a plain write of   |          | beat costs 2 macro cycles        |                          |
|      | either row destroys samples still  |          | against at least 6,971 free      |                          |
|      | in use. Seven beats in eight       |          | cycles a group a frame.          |                          |
|      | straddle two rows.                 |          |                                  |                          |
+------+------------------------------------+----------+----------------------------------+--------------------------+
| R2   | Positions F + 1 to F + 8 share     | Medium   | The integer delay is clamped to  | ``review``, pairs at D = |
|      | slots with F - 1,023 to F - 1,016. |          | 0 to 1,016 - TAPS (1,012), and a | -1, 0, 1,012 and 1,013   |
|      | At TAPS = 4 and D = 1,020 the      |          | clamped pair is muted and        |                          |
|      | window reads the newest beat in    |          | counted.                         |                          |
|      | place of history, and the result   |          |                                  |                          |
|      | depends on write order. A bulk     |          |                                  |                          |
|      | delay larger than the distance     |          |                                  |                          |
|      | gives a negative delay, which      |          |                                  |                          |
|      | reads ahead of F.                  |          |                                  |                          |
+------+------------------------------------+----------+----------------------------------+--------------------------+
| R3   | Frames of 11,067 cycles run at     | Medium   | A 24-frame pattern of 17 frames  | ``pattern``, one whole   |
|      | 96,006.1 Hz, 64 ppm fast. Against  |          | of 11,068 cycles and 7 of        | pattern and two          |
|      | a 96 kHz source a beat lands a     |          | 11,067, 265,625 cycles in all.   | alignments               |
|      | frame late about every 0.16 s per  |          | Frame number and phase are set   |                          |
|      | object, and a sample 1,024 frames  |          | by a control packet.             |                          |
|      | old is played.                     |          |                                  |                          |
+------+------------------------------------+----------+----------------------------------+--------------------------+
| R4   | With drv_ready low for more than   | Medium   | At a frame start the merge drops | ``backpressure``,        |
|      | about 10,939 cycles of frame f,    |          | the rest of the old bank, counts | drv_ready low for 11,000 |
|      | slot 0 of frame f + 1 overwrites   |          | a dropped frame and starts the   | cycles and for two       |
|      | sums not yet sent, which then      |          | new bank with a marked first     | frames                   |
|      | leave as valid samples.            |          | beat.                            |                          |
+------+------------------------------------+----------+----------------------------------+--------------------------+
| R5   | A beat for group 0 accepted in the | Medium   | obj_ready is low in the last 64  | ``review``, a beat in    |
|      | last cycle of frame f cannot be    |          | cycles of every frame, so every  | the last accepting       |
|      | written before u_part0 reads       |          | accepted beat is written before  | cycle. ``backpressure``, |
|      | position f + 1 in slot 0 of frame  |          | the next frame's first window    | a full write buffer      |
|      | f + 1, so the pair plays a stale   |          | read.                            |                          |
|      | sample.                            |          |                                  |                          |
+------+------------------------------------+----------+----------------------------------+--------------------------+
| R6   | An update moves an audible object  | Medium   | A received position is a target  | ``review``, a 0.5 m step |
|      | 0.5 m toward the wall. Its pairs'  |          | that the object approaches       | on an audible object,    |
|      | delays jump by about 140 samples   |          | within the speed clamp. It is    | every delay change       |
|      | in one frame.                      |          | taken at once only while the     | checked against the slew |
|      |                                    |          | object is muted.                 | limit                    |
+------+------------------------------------+----------+----------------------------------+--------------------------+
| R7   | With floor(64 / TAPS)-bit          | Medium   | Coefficients are 16 bits at      | The first synthesis at   |
|      | coefficients the interpolator's    |          | every TAPS. Up to 4 taps fit the | TAPS = 4, cell counts of |
|      | product array stays near 1,500     |          | 256x64 table, and 5 or 6 need    | each level against the   |
|      | bits from 2 to 6 taps, so the      |          | the 256x128 macro.               | estimates (run R1)       |
|      | parameter moves the partition's    |          |                                  |                          |
|      | size by under 2%.                  |          |                                  |                          |
+------+------------------------------------+----------+----------------------------------+--------------------------+
| R8   | A reset asserted while the motion  | Medium   | Every clock gate's enable        | ``reset_clk``, resets in |
|      | unit's clock gate is closed never  |          | includes its unit's reset, and   | mid-traffic. The target  |
|      | reaches its registers. The reset   |          | the minimum reset covers the     | check and the scan shift |
|      | synchroniser needs an asynchronous |          | reset pipeline and one gated     | simulation, which exempt |
|      | reset, which no ASAP7 scan flop    |          | edge. The synchroniser flops are | those flops by name      |
|      | has.                               |          | the only clk registers off the   |                          |
|      |                                    |          | chains, and test_mode bypasses   |                          |
|      |                                    |          | them.                            |                          |
+------+------------------------------------+----------+----------------------------------+--------------------------+
| R9   | One more register on the crossbar  | Low      | The round trip is exactly 7      | RTL assertion in the     |
|      | leg would make the window of       |          | cycles, and the top pads its     | memory field that every  |
|      | driver d - 1 meet the gain and     |          | path with two stages that layout | window arrives exactly 7 |
|      | address of driver d, and all four  |          | may move.                        | cycles after its         |
|      | partitions would need hardening    |          |                                  | request, active in every |
|      | again.                             |          |                                  | testbench run            |
+------+------------------------------------+----------+----------------------------------+--------------------------+
| S1   | A new bulk delay took effect in    | Medium   | A bulk delay is applied only in  | ``review``, a bulk delay |
|      | one frame. Every pair of an        |          | a frame that starts with the     | change held while the    |
|      | audible object moved by the whole  |          | object muted, and the object     | object plays and applied |
|      | change at once, past the slew      |          | then stays muted for 1,016       | once it is muted         |
|      | limit.                             |          | frames.                          |                          |
+------+------------------------------------+----------+----------------------------------+--------------------------+
| S2   | Nothing cleared the object state   | High     | The initialisation after reset   | ``reset_clk`` and        |
|      | and the delay lines after reset,   |          | clears the state macro, the      | ``reset_both``, objects  |
|      | so an object could play stale      |          | pending flags and all 16 delay   | not configured after the |
|      | state or audio.                    |          | macros before obj_ready first    | reset stay silent and no |
|      |                                    |          | rises.                           | older audio is heard     |
+------+------------------------------------+----------+----------------------------------+--------------------------+
| S3   | An audio beat held off over a      | High     | Each beat carries its first      | ``review``, partly late  |
|      | frame boundary was written to      |          | position. Every sample is        | and early beats.         |
|      | positions counted from the frame   |          | written or dropped by the late   | ``backpressure``, late   |
|      | in which it was accepted, one      |          | rule, and dropped samples are    | beats in a held burst    |
|      | frame off.                         |          | counted.                         |                          |
+------+------------------------------------+----------+----------------------------------+--------------------------+
| S4   | At a frame start the merge         | High     | The beat on offer stays until it | ``backpressure``,        |
|      | withdrew a beat that was on offer  |          | is taken, and only then is the   | drv_ready low across     |
|      | and not yet taken, which breaks    |          | rest of the old bank dropped.    | frame starts             |
|      | the valid/ready rule.              |          |                                  |                          |
+------+------------------------------------+----------+----------------------------------+--------------------------+
| O1   | The field column of 272.8 um fills | Medium   | The TAP and the tck tree sit at  | Target check (``make     |
|      | the core's height, so row S sits   |          | the south end of the alignment   | targets-final``), items  |
|      | on the core's south edge. A 10 um  |          | channel of group 5, beside the   | ``test logic``,          |
|      | strip below it for the test logic  |          | test pins, and the MBIST         | ``memory test``,         |
|      | makes the die 287.1 x 574.2 um     |          | controller in the field band,    | ``channels`` and ``die   |
|      | (164,877 um2), over the die goal.  |          | each in a placement fence. The   | area``, on the routed    |
|      |                                    |          | die goal of 156,000 um2 leaves   | top                      |
|      |                                    |          | about 2 um of column height for  |                          |
|      |                                    |          | snapping.                        |                          |
+------+------------------------------------+----------+----------------------------------+--------------------------+
| O2   | With the column centred, the die's | Low      | The clk pin is on the north edge | The clock report         |
|      | centre (275.0, 136.4) um lies 2.4  |          | over the channel of group 2,     | (``clock_final.rpt``,    |
|      | um inside row N, on the macros of  |          | whose channel carries the root   | insertion delay and skew |
|      | groups 1 and 2. A root from the    |          | through two buffers to a trunk   | at every register and    |
|      | north pin would cross 84 um of     |          | buffer in the middle of the      | partition pin, at SS and |
|      | macro and the state macro with no  |          | field band. The tree below it is | FF) and sign-off's port  |
|      | buffer site.                       |          | balanced for the partitions'     | register skew at the top |
|      |                                    |          | clock pins at their new heights. |                          |
+------+------------------------------------+----------+----------------------------------+--------------------------+
| O3   | Mirrored east-west only, u_part1   | Medium   | None needed: u_part1 is MX and   | Target check, items      |
|      | and u_part3 would turn their south |          | u_part3 R180, so every south pin | ``pin sides`` and        |
|      | pins to the die's south edge,      |          | edge faces the band between the  | ``macro orientation``,   |
|      | whose 2.16 um margin cannot carry  |          | partitions of its side. The      | and the placement check  |
|      | their 138 horizontal tracks.       |          | specification states it.         | of sign-off              |
+------+------------------------------------+----------+----------------------------------+--------------------------+
| O4   | The old die's spare width was      | Low      | Corrected. The field row keeps   | Target check, which      |
|      | about 102 um, not 107.             |          | the 0.072 um back-to-back        | measures the layout      |
|      |                                    |          | spacings.                        | itself                   |
+------+------------------------------------+----------+----------------------------------+--------------------------+
| H1   | The top's merge select took its    | Medium   | The select is written by column  | ``make top-equiv`` in CI |
|      | column-first shape from a script   |          | in the RTL (two new modules,     | and ``top-equiv-final``, |
|      | that rewrote the synthesized       |          | kept through synthesis), and the | ``make rtl-equiv``       |
|      | netlist, so another synthesis run  |          | rewrite is removed.              | against release 1.0, the |
|      | or tool version could not give the |          |                                  | crossing report and      |
|      | same structure.                    |          |                                  | global routing (R12)     |
+------+------------------------------------+----------+----------------------------------+--------------------------+
| H2   | The top's synthesized netlist held | Low      | The groups' BIST background is   | Target check, item       |
|      | 3,570 BUFx2 cells that drove       |          | one bit, and synthesis lets kept | ``unread cells``, at     |
|      | nothing, copies of the field       |          | modules lose unread outputs.     | both levels, and ``make  |
|      | groups' unread BIST write data.    |          |                                  | targets-bad``            |
+------+------------------------------------+----------+----------------------------------+--------------------------+
| H3   | The top's SLVT share rose from     | Medium   | A stage after the top's detailed | ``make vt-stages``, the  |
|      | 17.7% (R10) to 26.6% (R11) without |          | routing swaps cells to a slower  | Vt mix check of ``make   |
|      | analysis. Cells faster than their  |          | threshold where setup and hold   | signoff`` and ``make     |
|      | paths need cost leakage and hold   |          | stay met in every mode, before   | leakage`` (R12)          |
|      | margin.                            |          | the ECO stage re-closes timing.  |                          |
+------+------------------------------------+----------+----------------------------------+--------------------------+
| H4   | ``make handoff`` ran both levels'  | Medium   | The hand-off takes the files     | ``make handoff-bad`` in  |
|      | whole sign-off again, because the  |          | that the flow, sign-off and the  | ``make signoff``, and    |
|      | flat IR maps depended on the phony |          | flat analysis left, stops on a   | ``make handoff`` after   |
|      | sign-off targets. In R11 that      |          | missing file with the target     | the record run (R12)     |
|      | started a second sign-off beside   |          | that writes it, and checks each  |                          |
|      | the release run.                   |          | level's files against its        |                          |
|      |                                    |          | sign-off report.                 |                          |
+------+------------------------------------+----------+----------------------------------+--------------------------+
| P1   | Written into the partition's own   | High     | Each spared level has its own    | ``make spare-merged``    |
|      | folder, the spare stage would      |          | folder, the top's configurations | and ``make               |
|      | change views that the top's stages |          | name the partition macro each,   | release-unchanged``,     |
|      | hash, and written elsewhere the    |          | and the merge and flat checks    | with their bad cases     |
|      | top's settings, GDS merge and flat |          | take the level folders as        | (R14)                    |
|      | checks would still read release    |          | parameters.                      |                          |
|      | 1.2's partition.                   |          |                                  |                          |
+------+------------------------------------+----------+----------------------------------+--------------------------+
| P2   | Spare flip-flops fail sign-off     | High     | Scan flip-flops on the nearest   | The logic and timing     |
|      | however they are connected unless  |          | clock leaf with D, SE and SI     | trial of one group,      |
|      | planned: a tied clock leaves them  |          | tied, off the chains, a          | ``make scan-spare-bad``  |
|      | unconstrained, a clock adds a      |          | clock-tree except for            | and ``make               |
|      | clock-tree sink, and off the       |          | ``spare_*``, and the scan and    | targets-spare-bad``      |
|      | chains they fail the scan and      |          | target checks accept them by     | (R14)                    |
|      | target checks.                     |          | prefix.                          |                          |
+------+------------------------------------+----------+----------------------------------+--------------------------+
| P3   | Routing the tie nets could move    | High     | Groups hold their own tie cells, | The frozen layers item,  |
|      | released wiring without showing    |          | tie nets stay on M2 and M3,      | ``make spare-nets`` with |
|      | it, since the router moves         |          | every other net is held during   | its bad case and ``make  |
|      | neighbours and the margins are     |          | the spares' routing, and the     | spare-paths`` (R14)      |
|      | thin.                              |          | layers from V4 up are frozen.    |                          |
+------+------------------------------------+----------+----------------------------------+--------------------------+
| P4   | CI could not run the spare check's | Medium   | The spare check and its bad case | ``make spare-check-bad`` |
|      | bad case, since spares exist only  |          | run in ``make signoff``, and CI  | in ``make signoff``,     |
|      | on routed layouts.                 |          | checks only the spared           | ``make lock-spare`` in   |
|      |                                    |          | configurations' locks.           | CI (R14)                 |
+------+------------------------------------+----------+----------------------------------+--------------------------+
| P5   | A fallback for equivalence would   | Medium   | The trial settled equivalence    | ``signoff run            |
|      | leave release 1.3 without a        |          | first. Spares need no inserted   | --release`` of both      |
|      | defined outcome.                   |          | declaration, and an open item    | spared configurations    |
|      |                                    |          | means that release 1.3 is not    | (R14)                    |
|      |                                    |          | signed off.                      |                          |
+------+------------------------------------+----------+----------------------------------+--------------------------+
| M1   | The saturation shows only at the   | High     | A short bench of the patched     | ``make merge-sat`` and   |
|      | 256th dropped frame, more than 2.8 |          | output merge pulses the frame    | ``make merge-sat-old``   |
|      | million cycles at the top, which   |          | start with drv_ready low and     | in CI, ``equiv`` and     |
|      | no run of the sign-off bench can   |          | checks 254, 255, 256 and 300     | ``rtl`` of               |
|      | hold, and the bench and the        |          | drops, reset, the held state and | ``wfs_top_eco_dropped``  |
|      | model's self-test expected the     |          | a beat held across a frame       | (R15)                    |
|      | wrap.                              |          | start. The top bench and the     |                          |
|      |                                    |          | model expect a saturating count. |                          |
+------+------------------------------------+----------+----------------------------------+--------------------------+
| M2   | Copying each changed register's    | High     | One cut of the routed netlist by | ``make fix-plan-bad``,   |
|      | new cone from the netlists would   |          | its own names: the increment     | the stage's list of      |
|      | need about eight XOR gates and kit |          | enable's bank_active input takes | taken spares, the target |
|      | cells that no group holds, and     |          | the enable gated by "count is    | check and                |
|      | would leave released gates without |          | not 255" from one spare AO22,    | ``cells_removed`` 0      |
|      | loads.                             |          | counted by kind before the       | (R15)                    |
|      |                                    |          | choice. The plan checks the      |                          |
|      |                                    |          | registers' next state over every |                          |
|      |                                    |          | count.                           |                          |
+------+------------------------------------+----------+----------------------------------+--------------------------+
| M3   | Tie nets are dont_touch and block  | Medium   | The stage clears dont_touch on   | The router's DRC check,  |
|      | the edit, and a tie net kept as    |          | the spare and its tie net, and   | sign-off's ``drc`` and   |
|      | routed lands its wire on the       |          | destroys and routes again every  | ``lvs``, ``make fix-     |
|      | AO22's inputs that now carry       |          | changed net, the tie net to its  | nets`` with its bad case |
|      | signals.                           |          | remaining loads included.        | (R15)                    |
+------+------------------------------------+----------+----------------------------------+--------------------------+
| M4   | The spare check fails any group    | Low      | The stage lists the spares that  | ``make fix-check`` and   |
|      | whose cell drives a net or has an  |          | it takes, and the check accepts  | ``make fix-check-bad``   |
|      | input off its tie net, which a     |          | those by name and measures       | (R15)                    |
|      | taken spare does.                  |          | distance over the complete       |                          |
|      |                                    |          | groups that remain.              |                          |
+------+------------------------------------+----------+----------------------------------+--------------------------+
| M5   | A second patch in release 1.2's    | Low      | Release 1.4 has its own tree     | ``make release-          |
|      | tree would change the inputs that  |          | holding both patches, with its   | unchanged`` with release |
|      | release 1.3 signs off against.     |          | own design description,          | 1.2's and 1.3's hashes,  |
|      |                                    |          | synthesis folder and layout      | and the sign-off of      |
|      |                                    |          | folder.                          | ``wfs_top_spare`` again  |
|      |                                    |          |                                  | (R15)                    |
+------+------------------------------------+----------+----------------------------------+--------------------------+
| T1   | Removing the map's reset alone     | High     | Fail becomes held data like the  | ``make status-bench``    |
|      | makes every capture in simulation  |          | map, read under the synchronised | with                     |
|      | read the result or zero, but       |          | done, and its synchroniser       | ``status-bench-old`` and |
|      | leaves fail in its own             |          | stages are removed. The reset    | ``status-bench-mut`` in  |
|      | synchroniser beside done, so the   |          | clears done and busy alone.      | CI, ``crossings``,       |
|      | two can resolve apart on silicon.  |          |                                  | ``equiv`` and ``rtl`` of |
|      |                                    |          |                                  | ``wfs_top_eco_status``   |
|      |                                    |          |                                  | (R16)                    |
+------+------------------------------------+----------+----------------------------------+--------------------------+
| T2   | The map's and fail's reset reaches | High     | The change moves the reset input | ``make                   |
|      | them through two gates shared with |          | of the two shared gates to the   | status-plan-bad``,       |
|      | the load select, so an edit of one |          | load select, and the plan        | ``make status-timing``   |
|      | register's cone would miss the     |          | compares all 34 registers' next  | (R16)                    |
|      | other 33.                          |          | state before and after.          |                          |
+------+------------------------------------+----------+----------------------------------+--------------------------+
| T3   | Fail's synchroniser stages are     | Medium   | The stage removes the four cells | ``frozen`` of            |
|      | ``tck`` sinks, and their removal   |          | that lose their loads, fills     | ``wfs_top_eco_status``,  |
|      | changes a clock leaf and the base  |          | their sites and routes the       | ``make status-nets``     |
|      | layers.                            |          | ``tck`` leaf again; the          | with its bad case (R16)  |
|      |                                    |          | configuration lists the removed  |                          |
|      |                                    |          | registers as exceptions with     |                          |
|      |                                    |          | their reason.                    |                          |
+------+------------------------------------+----------+----------------------------------+--------------------------+
| T4   | The partition's Liberty views hold | Medium   | Each level times its own         | ``slack`` of both        |
|      | func alone, so the top's timing of |          | ``scan_en`` paths in shift, and  | sign-offs, ``make        |
|      | ``scan_en`` in shift stops at the  |          | the flat timing of the top with  | scan-en-timing``, ``make |
|      | partitions' pins and cannot see    |          | its partitions times them across | flat-timing`` (R16)      |
|      | their budget.                      |          | the boundary.                    |                          |
+------+------------------------------------+----------+----------------------------------+--------------------------+
