Releases of hj_slice
====================

hj_slice ships in release 4.0 in three layouts of one function, with the same ports and pin order: at 1.066 GHz on the planned outline, at 1.2 GHz on the same outline, and at 1.066 GHz on a die 17.1% smaller. Each is built from synthesis to GDS by ``make signoff`` on a clean checkout, which also rebuilds release 1.0 and release 1.1, whose floorplan and final layout give the shipped layouts their pins. The RTL is frozen since commit 7f5dda1, and the later changes stand as patches in eco/, eco/drop_count/ and eco/register_reset/ that make applies to copies, with the testbench checks of release 3.2 in bench/. This document gives each release's commit, level, settings and build commands, the worst timing paths of the shipped layouts, and where each known weakness is described. The targets and the figures that the chip needs are in the README and in the integration notes.

Release 4.0
-----------

Release 4.0 (commit 5e07cf8) mends the register file across resets and ships three layouts built afresh with the change. A write acts on no ``pclk`` edge at which the APB side is in reset, so a MASK or COMMAND write set up on the edge where the synchronized ``presetn`` first acts no longer lands while it completes with ``apb_pslverr``. CMD_ABORTED also rests on the core's busy level as the APB side last saw it, so ``rst_n`` during a command that the core still runs after ``presetn`` sets it (design review, section Release 4.0, A1 and A2; plan, section Commands). The change is ``eco/register_reset/hj_regs.patch``, and its checks (``eco/register_reset/``) run in ``test=apb_reset`` under ``+reset_checks`` in the three configurations. Both fail on the sources without the change (plan, section Register file across resets (release 4.0)).

The change reaches every shipped layout, so each is built again from synthesis with the released flow scripts, from the copy that ``make shipped-source`` writes into build/hj_slice_shipped/src/:

========================= ================================== ========================== ============================
Layout                    Configuration                      Build                      Settings
========================= ================================== ========================== ============================
1.066 GHz                 ``signoff/hj_slice_1066.toml``     ``make GRADE=1066``        ``flow/grade_1066.mk``
1.2 GHz grade             ``signoff/hj_slice_1200.toml``     ``make GRADE=1200``        ``flow/grade_1200.mk``
Compact derivative        ``signoff/hj_slice_compact.toml``  ``make GRADE=compact``     ``flow/grade_compact.mk``
========================= ================================== ========================== ============================

The 1.066 GHz layout takes release 1.1's period, budgets, outline, pins and macro places with the grade's flow settings and 31 spare groups (the cover's count for a setting of 30), fixed at their places before legalization. It replaces release 1.1's layout, which was release 1.0's database with the status copy change. The grade and the derivative keep their settings. Since the DROP_COUNT change is in the sources, DROP_COUNT saturates in all three, and release 2.1's metal-only change is not made again. Its scripts and configuration (``flow/eco_drop_count.tcl``, ``flow/eco_splice.py``, ``flow/eco_drop_count_final.tcl``, ``flow/eco_drc.tcl``, the change targets of ``mk/drop_count.mk``, ``signoff/hj_slice_1200_eco.toml`` and ``designs/hj_slice_1200_eco.json``) stay in the tree outside ``make signoff`` and CI, and run at commit 79e7feb (release 3.2), whose grade base they change.

``make signoff`` of commit 5e07cf8 gave SIGNOFF PASS in all five configurations within their records and passed every own check, and ``signoff run CONFIG --release`` passed on its build for each of the three layouts (run record Release 4.0). Its final DEFs (SHA-256 prefixes):

========================= =========== ==========================================
Layout                    DEF         Configuration
========================= =========== ==========================================
Release 1.0               bbf22dc1    ``signoff/hj_slice.toml``
Release 1.1               d3d782f1    ``signoff/hj_slice_eco.toml``
1.066 GHz                 eeb29df6    ``signoff/hj_slice_1066.toml``
1.2 GHz grade             6e10a4e1    ``signoff/hj_slice_1200.toml``
Compact derivative        b8553407    ``signoff/hj_slice_compact.toml``
========================= =========== ==========================================

The open items change. The grade's configuration now runs the testbench that bounds the CMD_BUSY tail at 0.833 ns (12 ``pclk`` edges), so ``cmd_busy_tail_1200`` is closed. Probes behind an overflow chain of more than one entry are a new listed miss, ``probe_cycles_overflow_chain`` (interface document, section Throughput and latency), which ``make bench-misses`` runs beside ``probe_count_at_port``. The release run is recorded in run record Release 4.0.

Release 3.2
-----------

Release 3.2 (commit 79e7feb) closes the testbench against sign-off's further mutant draws. It changes no RTL, constraint, flow setting, limit or layout: every final DEF of ``make signoff`` is byte for byte release 3.0's (table of section Release 3.1), and the shipped layouts are release 3.0's. Checks are added on top of the locked testbench and its two patches (``bench/``), and every configuration runs them in the runs that carry ``+checks`` (plan, section Checks of release 3.2). With them sign-off's mutant check with seeds 1 to 10 catches 296 of 300 mutants and 196 of 200 control mutants in each shipped configuration, against 290 and 193 before, and 29 of 30 and 20 of 20 at seed 0 as before. Of the 17 survivors of those draws, nine are caught, and the design review document (section Release 3.2) gives each of the other eight with its reason. None of them is proved, since the equivalence checker found an output that differs or gave no answer within its budget.

One new check fails on the design as it is and stays in as a listed miss: PROBE_COUNT read while a probe accepted at the port waits behind held beats (open item ``probe_count_at_port``, interface document, section Registers). The interface document also gives the pass length measured by the new checks, one cycle per entry plus one per bucket, and the wait of a CLEAR written during the sweep after ``rst_n``.

``make mutant-draws`` runs the draws, one after another, and ``make bench-misses`` the listed miss. ``make signoff`` of commit 79e7feb gave SIGNOFF PASS in all five configurations within their records, with release 3.0's five DEF sums and every own check passed, and ``signoff run signoff/hj_slice_compact.toml --release`` passed on its build (run record Release 3.2).

Release 3.1
-----------

Release 3.1 (commit 435800f) is the hand-off of release 3.0's layouts at their levels: release 1.1 at 0.938 ns, release 2.1 at 0.833 ns and release 3.0 at 0.938 ns on its own outline. It changes no RTL, constraint, flow setting or limit, and every final DEF of ``make signoff`` is byte for byte release 3.0's (SHA-256 prefixes):

========================= =========== ==========================================
Layout                    DEF         Configuration
========================= =========== ==========================================
Release 1.0               bbf22dc1    ``signoff/hj_slice.toml``
Release 1.1               d3d782f1    ``signoff/hj_slice_eco.toml``
1.2 GHz grade, base       a5d57ea1    ``signoff/hj_slice_1200.toml``
Release 2.1 (change)      0fd82b10    ``signoff/hj_slice_1200_eco.toml``
Release 3.0 (derivative)  02b14f60    ``signoff/hj_slice_compact.toml``
========================= =========== ==========================================

The make includes moved from the top of the repository into ``mk/``, and ``make report-port-paths`` writes a tuple port's worst setup and hold paths at SS and FF with the endpoints that need the hold buffers on its net. ``make signoff`` writes that report for the worst setup port of each shipped layout (section Worst paths of the shipped layouts). The release run is recorded in run record Release 3.1.

Release 3.0: the compact derivative
-----------------------------------

Release 3.0 (commit a6d8457) implements release 2.1's function (release 1.1's RTL with the status copy and DROP_COUNT changes) afresh from synthesis at release 1.1's targets, 0.938 ns with the 610 and 420 ps port budgets, on a die of 199.206 x 142.29 um. It keeps release 1.1's macro rows, ports, pin edges and pin order, and carries 30 spare groups and 44 feed points. The plan's section Compact derivative (release 3.0) gives the floorplan, and the integration notes' section Release 3.0: the compact derivative the changes for the chip.

The derivative is built by the released flow scripts with ``make GRADE=compact`` into build/hj_slice_compact/, from a copy of the sources with both changes that ``make compact-source`` wrote there at that commit (from release 4.0 it reads the shipped sources). Its floorplan reads release 1.1's final layout, so ``make eco-layout`` must have run. The settings are in ``flow/grade_compact.mk``:

- release 1.1's period and budgets, and a core of 3,609 sites by 511 rows (194.886 x 137.97 um)
- its own starting utilization for the floorplan check (63%)
- the pin order of release 1.1's final layout (``PIN_ORDER_DEF``), with the APB and scan pins anywhere west of ``clk`` and ``rst_n``
- a feed pitch of 34.02 um with two band straps on each side of a feed row
- double spacing on the clock trunks
- 30 spare groups, fixed at their places before legalization.

Every setting's default keeps the earlier levels as they were, and their DEFs rebuild byte for byte. Three outlines were built to GDS and judged at placement and global route (run record Floorplan study of the compact derivative). The plan's 28,994 um2 closed with +61.6 ps. The floor that the floorplan script allows (27,597 um2, a band of 8.1 um) left one cut spacing violation and spare groups 42.8 um from the cells under the north row. The outline between them closed with +54.3 ps and is shipped.

The pins keep release 1.1's layers, shapes, spacing, edges and order, and each edge's group moved as one. Sign-off's frozen check holds the ports and pin order against release 1.1's final layout, the floorplan check holds the order and edges and refuses a pin on the wrong edge or out of order (``make compact-checks-fails``), and ``make check-lef-compare-order`` finds the abstract's pins on the same edges in the same order as release 1.1's. At the plan's 36 um feed pitch sign-off read 2.75% and 2.67% of drop on the shipped outline, so the pitch is 34.02 um, just above pdngen's least strap pitch, with 24 VDD and 20 VSS feed points (run record Grid and drop of the compact derivative).

Area against release 1.1, from sign-off's figures of each in the release run of release 3.0:

============================== =============================== ================================ ==================
Item                           Release 1.1                     Release 3.0                      Change
============================== =============================== ================================ ==================
Die                            217.89 x 156.87 um, 34,180 um2  199.206 x 142.29 um, 28,345 um2  -17.1%
Core                           213.57 x 152.55 um, 32,580 um2  194.886 x 137.97 um, 26,888 um2  -17.5%
Starting utilization           52.5%                           63.5%                            +11.0 points
Standard cell area, placed     2,826.7 um2                     2,901.3 um2 (44 um2 of spares)   +2.6%
Wire length                    248,550 um                      254,875 um                       +2.5%
Power at the workload, TT      139.26 mW                       139.57 mW                        +0.2%
Static drop, VDD and VSS       2.23%, 2.44% (35 feed points)   1.98%, 2.21% (44 feed points)    -0.25, -0.23 points
============================== =============================== ================================ ==================

The derivative's known weaknesses stand with their subjects: the grid and the drop estimate in the plan's section Grid and feed points, the floor outline in section Outline, the global route in section Regions, and the false markers of OpenROAD's rule check in the integration notes' section Known misses.

Release 2.1: the 1.2 GHz grade with spares and a saturating DROP_COUNT
----------------------------------------------------------------------

Release 2.1 (commit 6d110b3) ships the 1.2 GHz grade (0.833 ns at SS) with 31 spare groups and a metal-only change that makes DROP_COUNT hold 0xFFFF. The grade is release 1.1's RTL with the status copy change, implemented from synthesis to GDS in release 1.1's outline, pins and macro places.

The grade is built by the released flow scripts with ``make GRADE=1200`` into build/hj_slice_1200/, at that commit from the patched sources that ``make eco-source`` writes (from release 4.0 from the shipped sources). Its settings are in ``flow/grade_1200.mk``:

- core period 833 ps, tuple and match budgets of 542 and 373 ps, and the crossings bounded by one core period
- a 60 ps limit on the slew of every clock path
- double spacing on the clock trunks
- an M5 keepout inside the register files' pin edges
- the pins of the released floorplan
- 30 spare groups as the count to reach after the cover (the cover took 31).

Each script takes its setting from a variable whose default keeps releases 1.0 and 1.1 as they were. The spare groups (14 LVT cells and a tie each) are placed after the chains are stitched and before the last legalization and the trees (``flow/spares.tcl``), so that every cell outside the macro channels has a group within 20 um and two within 35 um. On the base the worst cells read 18.25 and 32.97 um (run record Spare groups in the 1.2 GHz grade's base).

``make GRADE=1200 eco-drop-count`` makes the change on the base's final DEF. It connects ten spare gates, holds every drawn wire as special wiring in a scratch session, routes only the new nets and branches on M2 to M4, splices them into the base's DEF, and checks the change's region for design rule violations that the base lacks (run record Metal-only change of release 2.1). Sign-off's frozen check of ``signoff/hj_slice_1200_eco.toml`` holds M5 to M7 and V4 to V6, the base layers and the clock tree, with no cell added, removed, moved or resized and 30 nets routed again. Sign-off reads the grade's layouts through the seven-metal technology LEF, since the clock rule has widths for M1 to M7 only. The base's frozen table keeps ports, pins, pin order and outline against release 1.1's final layout, and ``make check-lef-compare`` finds the abstracts of the base and the change equal to release 1.1's in outline and every pin.

The chip's requirements for the grade are those of release 2.0 (integration notes, section The 1.2 GHz grade (release 2.0)). Release 2.1 changes DROP_COUNT, the masks of M1 to M4 and V1 to V3 and the views (section Release 2.1 of the integration notes). No single ``make signoff`` of commit 6d110b3 ran end to end in its own session. The release run of release 3.0 rebuilt the base and the change byte for byte and gave SIGNOFF PASS on both, which stands for it (run record Release 2.1).

Release 2.0: the 1.2 GHz grade
------------------------------

Release 2.0 (commit 60397e0) first built the 1.2 GHz grade, without spares. It is not shipped again: release 2.1 replaces it, and ``make GRADE=1200`` now builds the grade with its spare groups (run record Release 2.0).

Release 1.1: the status copy change
-----------------------------------

Release 1.1 (commit 92bd252) is release 1.0's routed database with one functional change, made as an ECO: CMD_BUSY reads 1 until the status copies hold core state taken after the command ended (interface, section Registers). The frozen RTL and flow scripts are unchanged, so ``make final`` still rebuilds release 1.0's database. ``make eco-source`` applies ``eco/hj_regs.patch`` and ``eco/hj_slice_tb.patch`` to a copy in build/hj_slice_eco/src, ``make eco-synth`` synthesizes it for equivalence, and ``make eco-layout`` runs ``flow/eco_status_copy.tcl`` on release 1.0's final database, adding two scan flops and 14 gates with no released cell moved (run record Release 1.1: the status copy change). ``signoff/hj_slice_eco.toml`` has the same limits as release 1.0 and a frozen table against release 1.0's final DEF.

Release 1.0
-----------

Release 1.0 (commit adc0ff8) is the first layout of the frozen RTL at 1.066 GHz (run record Whole sign-off of release 1.0). Its configuration ``signoff/hj_slice.toml`` still gives SIGNOFF PASS with its recorded figures in every release run, since release 1.1 starts from its database and the layouts on the planned outline take their pins from its floorplan.

Worst paths of the shipped layouts
----------------------------------

The paths below are from sign-off's timing reports of the release run of release 4.0 (build/signoff/CONFIGURATION/timing/MODE/CORNER/), cut to the start and end points, the clocks, the slack and the stages that take most of the delay. Times are in ns. Endpoint slacks and nominal clock arrivals quoted beside them are sign-off's of the same runs. The hold buffers on the net of ``s_tuple_tvalid``, the endpoints that need them and the buffers' delay at FF are from ``make report-port-paths`` on the same layouts, which reads the views' parasitics and finds these endpoints' hold 1 to 2 ps lower than sign-off does.

In all three layouts the worst setup path runs from a tuple input port into the ingress at SS. The worst hold path at FF runs from an APB write data input into the mask register in the 1.066 GHz layout, in both modes, and in the grade's function mode. In the grade's shift mode it runs from a scan input, and in the derivative it is a scan stitch (one flop's QN to the next one's SI) in both modes. A scan stitch is timed for hold in function mode as well, since the hold check of SI does not depend on the case analysis of ``scan_en``.

The port budgets count from the clock pin of one register at each corner, the one nearest the mean arrival, which sign-off names as the reference. For setup, sign-off takes that pin's arrival late and the capturing register's early, each with the derate of the constraints (5% on cells and wires, about 8% of the latency once the derated slews are counted) and with no credit for their common clock path, and for hold the other way round. With 210 to 250 ps of clock latency at SS this takes 33 to 37 ps from the setup of every tuple input, even where the capturing register is clocked with the reference (grade: 246.7 against 247.7 ps nominal, 228.7 against 266.5 ps in the path). At FF, with 125 to 150 ps of latency, it takes 17 to 21 ps from their hold. Clock latency limits every tuple input in this way.

1.066 GHz layout, setup at SS, function mode (``signoff/hj_slice_1066.toml``)::

    Startpoint: s_tuple_tdata[12] (input port clocked by clk)
    Endpoint: u_ingress.tuple_data[12]$_DFF_P_ (rising edge-triggered flip-flop clocked by clk)
                        0.0301    0.0012    0.2279 ^ u_pack.g_slot[0].entry[98]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.6100    0.8379 v input external delay
         1    0.9334    0.0133    0.0310    0.8705 v hold3792/Y (BUFx4_ASAP7_75t_L)
         1    0.7002    0.0129    0.0308    0.9013 v hold3793/Y (BUFx4_ASAP7_75t_L)
         1    0.7905    0.0131    0.0307    0.9320 v hold3794/Y (BUFx4_ASAP7_75t_L)
         3    2.0233    0.0148    0.0262    0.9582 v input2271/Y (BUFx2_ASAP7_75t_L)
         1    0.6230    0.0167    0.0360    0.9942 v _23259_/Y (AO32x1_ASAP7_75t_L)
         1    0.6261    0.0119    0.0263    1.0204 v _23260_/Y (AO21x1_ASAP7_75t_L)
                        0.0195    0.0005    1.1281 ^ u_ingress.tuple_data[12]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                            0.0600   slack (MET)

Hold buffers limit it. Three of them (92.5 ps) stand between the port and its input buffer, for the skid register of the same bit, which holds by 25.2 ps at FF with them. The capturing register, behind the stage's clock gate, is clocked 4.8 ps before the reference (206.1 against 210.9 ps nominal), and with the derate its clock arrives 37.8 ps before the reference's in the path. The logic is two gates (62.3 ps).

On ``s_tuple_tvalid`` one hold buffer (``hold4115``, 14.8 ps at FF) follows the input buffer and serves the three registers that the port reaches through it: ``skid_full`` holds by 18.0 ps at FF, ``tuple_valid`` by 23.6 ps and ``s_tuple_tready`` by 28.7 ps. Without it these would be about 3, 9 and 14 ps, under the 15 ps margin to which the flow's hold repair works (``HOLD_MARGIN``). The ingress registers see the input change 16.6 ps before their own clock edge in that hold check (113.1 against 129.6 ps).

1.066 GHz layout, hold at FF, both modes::

    Startpoint: apb_pwdata[17] (input port clocked by pclk)
    Endpoint: u_regs.mask[145]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by pclk)
                        0.0167    0.0008    0.0592 ^ u_regs.mask[200]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0000    0.0592 v input external delay
         9    8.4324    0.0252    0.0142    0.0740 v input2240/Y (BUFx2_ASAP7_75t_L)
         1    0.6235    0.0062    0.0228    0.0968 v _17096_/Y (AO32x1_ASAP7_75t_L)
                        0.0216    0.0026    0.0701 ^ u_regs.mask[145]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.0781   clock uncertainty
                                  0.0068    0.0848   library hold time
                                            0.0120   slack (MET)

An APB write data input, whose minimum delay of 0 ps counts from the reference ``pclk`` pin. The mask register's clock arrives 10.9 ps after the reference's in the path, 1.0 ps of it nominal (65.1 against 64.1 ps) and the rest the derate. The path has an input buffer and one AO32 with no hold buffer, so clock latency limits it.

1.2 GHz grade, setup at SS, function mode (``signoff/hj_slice_1200.toml``)::

    Startpoint: s_tuple_tvalid (input port clocked by clk)
    Endpoint: u_ingress.s_tuple_tready$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
                        0.0183    0.0004    0.2665 ^ u_egress.skid_beat[42]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.5420    0.8085 v input external delay
         3    2.8181    0.0129    0.0205    0.8304 v input2407/Y (BUFx3_ASAP7_75t_SL)
         1    0.6253    0.0091    0.0227    0.8531 v hold4246/Y (BUFx2_ASAP7_75t_L)
         1    0.4697    0.0125    0.0291    0.8822 v hold4247/Y (BUFx4_ASAP7_75t_L)
         2    1.6451    0.0259    0.0398    0.9220 v _24232_/Y (AO32x1_ASAP7_75t_L)
         1    0.6682    0.0223    0.0505    0.9725 v _24299_/Y (OR5x1_ASAP7_75t_L)
         1    0.6796    0.0153    0.0128    0.9853 ^ _24300_/Y (INVx1_ASAP7_75t_L)
                        0.0261    0.0013    1.0617 ^ u_ingress.s_tuple_tready$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                            0.0233   slack (MET)

The next state of ``s_tuple_tready`` takes three gates (103.1 ps) after the input buffer, and two hold buffers (51.8 ps) sit on its branch of the input net. The capturing register is clocked 1.0 ps before the reference, and the derate puts its clock 37.8 ps before the reference's in the path. Logic depth takes most of what the path loses, and the hold buffers and clock latency the rest.

The hold buffers are there because of FF, where the ingress registers see the input change 20.7 ps before their own clock edge in the hold check (137.5 against 158.2 ps). The two buffers (23.7 ps at FF) serve ``skid_full`` and ``s_tuple_tready`` through the AO32, which hold by 28.0 and 29.6 ps at FF with them and would hold by about 4 and 6 ps without, under the 15 ps margin. ``tuple_valid`` has a buffer of its own on the input net (``hold4015``) and holds by 29.5 ps, and ``skid_full`` has a third buffer behind the AO32.

1.2 GHz grade, hold at FF, shift mode::

    Startpoint: scan_in[14] (input port clocked by pclk)
    Endpoint: u_regs.mask[210]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by pclk)
                        0.0136    0.0009    0.0571 ^ u_regs.mask[48]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0000    0.0571 v input external delay
         1    3.9303    0.0130    0.0133    0.0710 v input2413/Y (BUFx2_ASAP7_75t_L)
         1    0.6108    0.0064    0.0181    0.0891 v hold3270/Y (BUFx4_ASAP7_75t_L)
                        0.0154    0.0023    0.0657 ^ u_regs.mask[210]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.0737   clock uncertainty
                                  0.0059    0.0796   library hold time
                                            0.0095   slack (MET)

The scan input of chain 14, whose minimum delay of 0 ps in shift mode counts from the reference ``pclk`` pin. The chain's first flop is clocked 0.7 ps before the reference (61.1 against 61.8 ps nominal), and the derate puts its clock 8.6 ps after the reference's in the path. The path has an input buffer and one hold buffer (18.1 ps), and clock latency limits it. In function mode the worst hold path at FF is again an APB write data input into the mask register (``apb_pwdata[18]`` to ``u_regs.mask[18]``, +12.3 ps).

Compact derivative, setup at SS, function mode (``signoff/hj_slice_compact.toml``)::

    Startpoint: s_tuple_tvalid (input port clocked by clk)
    Endpoint: u_ingress.s_tuple_tready$_SDFF_PP0_ (rising edge-triggered flip-flop clocked by clk)
                        0.0288    0.0018    0.2350 ^ u_pack.g_slot[4].entry[116]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.6100    0.8450 v input external delay
         2    1.4221    0.0122    0.0246    0.8711 v input2156/Y (BUFx2_ASAP7_75t_L)
         1    0.5398    0.0126    0.0301    0.9012 v hold3842/Y (BUFx4_ASAP7_75t_L)
         2    1.6497    0.0250    0.0399    0.9411 v _15510_/Y (AO32x1_ASAP7_75t_L)
         1    0.9161    0.0106    0.0270    0.9681 v hold4948/Y (BUFx2_ASAP7_75t_L)
         2    1.2290    0.0157    0.0251    0.9932 v _15514_/Y (AND2x2_ASAP7_75t_L)
         1    0.8315    0.0234    0.0394    1.0326 v _15536_/Y (OR5x1_ASAP7_75t_SL)
         1    0.8928    0.0166    0.0119    1.0445 ^ _23865_/Y (INVx1_ASAP7_75t_SL)
                        0.0430    0.0018    1.1352 ^ u_ingress.s_tuple_tready$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
                                            0.0384   slack (MET)

The next state of ``s_tuple_tready`` takes four gates (116.3 ps) after the input buffer, and two hold buffers (57.1 ps) sit in the path, one on the input net and one behind the AO32 on the branch to ``skid_full`` and ``s_tuple_tready``. The capturing register is clocked 2.7 ps before the reference (214.6 against 217.3 ps nominal), and the derate puts its clock 37.8 ps before the reference's in the path. Logic depth takes most of what the path loses, and the hold buffers and clock latency the rest.

The buffer on the input net (``hold3842``, 13.8 ps at FF) serves the three registers that ``s_tuple_tvalid`` reaches through it, which see the input change 16.7 ps before their own clock edge at FF (117.4 against 134.1 ps): ``tuple_valid`` holds by 22.2 ps, ``skid_full`` by 32.3 ps and ``s_tuple_tready`` by 44.2 ps. Only ``tuple_valid`` would fall under the 15 ps margin without it (about 8 ps), and it has a second buffer of its own on its branch.

Setup margin on the tuple port is therefore easiest to find on the derivative. Moving that buffer from the shared input net onto ``tuple_valid``'s branch would return up to 30.1 ps at SS to the ``s_tuple_tready`` path, while ``skid_full`` and ``s_tuple_tready`` would still hold by about 18 and 30 ps at FF. In the grade the two buffers serve ``s_tuple_tready`` itself. A shorter clock path to the ingress registers would take less derate at both corners, for setup at SS and hold at FF alike, and fewer gates in the next state of ``s_tuple_tready`` would need an RTL change.

Compact derivative, hold at FF, both modes::

    Startpoint: u_append.staging[59]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
    Endpoint: u_append.staging[39]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by clk)
                        0.0177    0.0005    0.1179 ^ u_append.staging[59]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
         2    1.9289    0.0178    0.0320    0.1500 v u_append.staging[59]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
                        0.0178    0.0003    0.1503 v u_append.staging[39]$_DFFE_PP_/SI (SDFHx1_ASAP7_75t_L)
                        0.0302    0.0034    0.1361 ^ u_append.staging[39]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
                                  0.0080    0.1441   clock uncertainty
                                 -0.0133    0.1308   clock reconvergence pessimism
                                  0.0070    0.1377   library hold time
                                            0.0126   slack (MET)

A scan stitch inside the append unit's staging register, whose two flops hang on two leaves of one branch of the tree. The capture clock arrives 18.2 ps after the launch clock in the path, 0.5 ps of it nominal (127.1 against 126.6 ps) and the rest the derate, of which reconvergence pessimism returns the 13.3 ps of the common path. The stitch has no hold buffer, so only the launching flop's 32.0 ps from clock to QN covers the 8 ps uncertainty, the 7.0 ps hold time and the 4.9 ps of skew left after reconvergence pessimism.

Further figures of the shipped layouts
--------------------------------------

These figures have no limit of the specification, or are checks that the README's table does not repeat. They are from the release run of release 4.0, sign-off of each configuration and the project's checks on the same layouts, unless a run is named.

========================================= ========================== ============================== =============================
Figure                                    1.066 GHz                  1.2 GHz grade                  Compact
========================================= ========================== ============================== =============================
Setup at TT and FF, function mode         +135.2, +173.5 ps          +95.2, +134.0 ps               +117.8, +159.9 ps
Clock slew at registers' clock pins, TT   38.4 ps                    29.3 ps                        40.1 ps
Clock slew at any tree pin, SS, TT, FF    58.8, 47.1, 41.9 ps        44.2, 30.9, 28.8 ps (limit 60) 62.0, 43.3, 39.7 ps
``clk`` insertion and skew, flops, SS     227.9, 20.5 ps             267.9, 21.8 ps                 237.3, 18.3 ps
Power at the workload, TT (macros)        139.24 mW (129.19 mW)      156.54 mW (144.98 mW)          139.43 mW (129.22 mW)
Mutants caught at seed 0, all and control 29 of 30, 20 of 20         29 of 30, 20 of 20             29 of 30, 20 of 20
Coverage, lines and branches              100%, 100%                 100%, 100%                     100%, 100%
Spare groups, reach of nearest and second 31 groups, 18.38, 32.76 um 31 groups, 18.16, 32.88 um     30 groups, 17.35, 31.78 um
Pin-compatible abstract                   equal to release 1.1's     equal to release 1.1's         release 1.1's edges and order
Masks re-made by a metal-only change      none, the layout is new    none, the layout is new        none, the layout is new
Cells changed by a metal-only change      none                       none                           none
========================================= ========================== ============================== =============================

The slew at the registers' clock pins, the power, the mutants and the coverage are sign-off's. The slew at any tree pin, the insertion and skew and the spare groups come from the project's clock tree and floorplan checks, and the abstracts are compared with release 1.1's by ``make check-lef-compare`` (``check-lef-compare-order`` for the derivative). The clock slew at any tree pin is judged only in the grade, whose SDC sets a 60 ps limit on every clock path. The clock tree check reads it in the other layouts too, and the derivative's 62.0 ps at SS would not meet that limit.

Known weaknesses
----------------

Each known weakness is described, with its figure and the run that gave it, in the section of the plan, the interface or the integration notes that covers its subject.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - Weakness
     - Document and section
   * - A first match beyond entry 24 of a block: 7 + k cycles, up to 45
     - integration notes, Known misses; interface, Throughput and latency
   * - A probe of more than eight entries takes ceil(n/8) cycles
     - integration notes, Known misses; interface, Throughput and latency
   * - A probe behind an overflow chain of k entries takes k - 1 more cycles (``probe_cycles_overflow_chain``)
     - integration notes, Known misses; interface, Throughput and latency
   * - The surviving mutant (``~status_request_synced`` stuck at 1)
     - plan, Verification
   * - Eight survivors of release 3.2's mutant draws with seeds 1 to 10, none proved, each with its reason; the draws were not run on release 4.0's configurations
     - plan, Further mutant draws; design review, Release 3.2
   * - BUILD_COUNT and PROBE_COUNT miss tuples held at the input (``probe_count_at_port``)
     - interface, Registers; plan, Checks of release 3.2
   * - The first copy after power-up can carry the snapshot's power-up value
     - interface, Resets
   * - ``presetn`` during a command lets CMD_BUSY fall without a fresh copy
     - plan, Verification; interface, Cases where requests meet
   * - CMD_ABORTED may read either value when ``rst_n`` falls before the APB side knows the core again after ``presetn``, or within four ``pclk`` cycles of a command's end
     - interface, Cases where requests meet; design review, Release 4.0 (A3)
   * - ``presetn``'s length in ``clk`` cycles is not run in the testbench, whose slowest ``clk`` is 4.73 ns
     - interface, Resets; design review, Release 4.0 (A5)
   * - The locked testbench's first read after a command does not allow for ``presetn`` during the command
     - design review, Release 4.0 (A6)
   * - ``scan_en`` settles in more than one period at SS
     - integration notes, Scan, Scan of the grade, Scan of release 3.0 and Scan and views of release 4.0
   * - The clock slew of any tree pin is judged only in the grade
     - plan, Implementation of the grade
   * - Sign-off holds the clock trunks to the default spacing only
     - plan, Implementation of the grade
   * - The grade's VSS drop of 2.67% leaves the chip 0.33%
     - integration notes, Power and drop of the grade
   * - The grade's port margins come from the flow's extraction and err low
     - integration notes, Port timing of the grade
   * - The testbench's idle-read rule waits 16 cycles
     - plan, Verification
   * - Sign-off's mutant draws never hit the saturation term
     - plan, The change of release 2.1
   * - False markers of OpenROAD's rule check along its windows
     - integration notes, Known misses
   * - The derivative's grid: 29.5% of M7, two band straps, 44 feed points
     - plan, Grid and feed points
   * - The floor outline of the derivative was not closed
     - plan, Outline
   * - Detailed routing may start over the adjusted capacity, and the congestion picture
     - plan, Regions
   * - The drop read on a placed layout is 1.13 to 1.21 times sign-off's
     - plan, Grid and feed points
   * - The macros have typical timing views only (10% derate)
     - integration notes, Known misses
   * - No LVS deck or antenna rules in the kit, DRC on 71 of 352 windows (60 of 300 on the derivative)
     - integration notes, Known misses

Commands
--------

The README names the commands that an integrator runs. ``bash .ci/run`` is the landing test and runs ``make ci``: sign-off's lock, design, bench, coverage and mutant checks on the configurations of release 1.0, release 1.1 and the three shipped layouts, the hand-made mutants of the saturation term, the testbench's listed misses, the flow through placement of release 1.0, of the 1.2 GHz grade and of the 1.066 GHz layout with their spares, the floorplan, spare and scan check, the macro and supply check, equivalence of each placed netlist with its RTL, the early sign-off of the three placed layouts, the failing cases of the own checks, the derivative's floorplan rules, the router's check and the grid's drop report. It ends by naming the steps that ran. The derivative's layout is not built in CI, since its floorplan needs release 1.1's routed layout.

``make signoff`` checks the free disk first (60 GB). It then rebuilds release 1.0's routed database, applies release 1.1's change to it, and builds the 1.066 GHz layout, the 1.2 GHz grade and, once release 1.1's layout exists, the compact derivative from synthesis to GDS. Each configuration runs once its layout exists, in three chains so that no more than three runs overlap, and each must give SIGNOFF PASS. It then runs the own checks on release 1.1's layout and the three shipped layouts, sees the floorplan check refuse the derivative's layout at 52%, builds the views of the four into build/hj_slice_eco/views/, build/hj_slice_1066/views/, build/hj_slice_1200/views/ and build/hj_slice_compact/views/ and reads them back, and compares the abstracts of the 1.066 GHz layout and the grade with release 1.1's in every pin and the derivative's by pin edge and order. Last come the port margins, SLVT list, ``scan_en`` settling and tuple port paths of the three shipped layouts, the derivative's placed-layout drop and the router's check over the whole die of each. Nothing built is committed. The layouts for the chip are in build/hj_slice_1066/final/, build/hj_slice_1200/final/ and build/hj_slice_compact/final/.

The other commands are these.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Command
     - What it does
   * - ``make place``
     - Stack, synthesis, floorplan, power grid, scan swap, placement and stitching of release 1.0
   * - ``make final``
     - Clock trees, routing, the ECO stage, fill, the final database and the GDS
   * - ``make views``, ``make views-readback``
     - The hand-off views from the final database, and each view read back by the tool that takes it, with the Liberty models' port arcs compared with the block's own timing
   * - ``make eco-source``, ``eco-synth``, ``eco-layout``, ``eco-gds``
     - Release 1.1: the patched copy, its synthesis, the ECO script on release 1.0's final database, and its GDS
   * - ``make eco-checks``, ``eco-views``, ``eco-views-readback``
     - The own checks, the hand-off views and their read-back on release 1.1's layout
   * - ``make shipped-source``
     - The copy of the sources that the three shipped layouts read, with the status copy, DROP_COUNT and register reset changes and every testbench check, in build/hj_slice_shipped/src/
   * - ``make GRADE=1066 final``, ``checks``, ``views``, ``views-readback``
     - Any stage or check of the 1.066 GHz layout, in build/hj_slice_1066/, with the settings of ``flow/grade_1066.mk`` (its floorplan needs the released floorplan, ``make floorplan``)
   * - ``make GRADE=1200 final``, ``checks``, ``views``, ``views-readback``
     - Any stage or check of the 1.2 GHz grade, in build/hj_slice_1200/, with the settings of ``flow/grade_1200.mk`` (its floorplan needs the released floorplan, ``make floorplan``)
   * - ``make GRADE=1200 report-port-margins``, ``report-slvt``
     - The largest port delays at which the grade still closes, at SS, TT and FF, and where its SLVT cells went
   * - ``make GRADE=1200 eco-drop-count``, ``change-gds``, ``change-checks``, ``change-masks``, ``change-views``, ``change-image``
     - Release 2.1's metal-only change on the grade base's final DEF, with its checks, masks, views and picture; outside ``make signoff`` and CI, run at commit 79e7feb
   * - ``make change-mutants``
     - The hand-made mutants of the saturation term on the shipped sources, run against the saturation run
   * - ``make GRADE=compact final``
     - Any stage of the derivative, in build/hj_slice_compact/, with the settings of ``flow/grade_compact.mk`` (its floorplan needs release 1.1's final layout, ``make eco-layout``)
   * - ``make GRADE=compact checks``, ``views``, ``views-readback``
     - The own checks, views and read-back of the derivative
   * - ``make GRADE=compact report-port-margins``, ``report-slvt``
     - The derivative's port margins and SLVT cells
   * - ``make GRADE=compact scan-enable-report``, ``report-grid-drop``
     - Its ``scan_en`` settling, and the grid's drop on its placed layout
   * - ``make GRADE=compact compact-util-fails``, ``make compact-checks-fails``
     - The floorplan check's refusal of the derivative at 52%, and its cases for the derivative (a pin on the wrong edge, out of order, an APB pin east of ``clk``, unreadable settings)
   * - ``make check-lef-compare-order``
     - Two abstracts compared by pin edge and order
   * - ``make report-port-paths``
     - One input port's worst setup and hold paths at SS and FF, and the endpoints that need the hold buffers on its net (``PATHS_PORT``, ``PATHS_LAYOUT``, ``PATHS_VIEWS``)
   * - ``make bench-source``
     - Release 1.0's testbench with the checks of release 3.2, in build/hj_slice_bench/src (the other copies get them from ``eco-source`` and ``shipped-source``)
   * - ``make mutant-draws``
     - Sign-off's mutant check with seeds 1 to 10 on the three configurations of release 4.0, one draw after another (about two minutes each), and their table (``DRAW_SEEDS``, ``DRAW_CONFIGS``)
   * - ``make bench-misses``
     - The testbench's listed misses, PROBE_COUNT behind a held probe and probes behind an overflow chain, on the shipped sources; it passes while each fails as listed
   * - ``make -f Makefile -f tools/proofs.mk proofs``
     - The equivalence jobs of the mutants that may change no output, with the set-up's own cases (an unchanged copy, a known mutant)
   * - ``make router-drc-shipped``
     - The router's design rule check over the whole die of the three shipped layouts

The make includes that hold these targets are in ``mk/``, the tools' command lines in ``tools/tools.mk`` and the flow's settings in ``flow/``.
