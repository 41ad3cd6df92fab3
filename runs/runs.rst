.. ===========================================================================
.. runs.rst : table of flow runs
.. ===========================================================================

=====================
Gianyar-EFC run table
=====================

Every flow run that decided something is listed below, with the stage it
reached and its figures. Slack is at ss_100C_1v60 unless stated. A dash
means the stage that gives the figure was not reached. Each run has a
record beside this file.

.. table:: Table 1. Runs

   =====  =======  ==================  ========  ========  ======  ===========  ===  ===========  ===========================
   Run    Commit   Stage reached       WNS (ns)  TNS (ns)  Hold    GR overflow  DRC  Cell area    Decided
   =====  =======  ==================  ========  ========  ======  ===========  ===  ===========  ===========================
   r01    2930e16  synthesis           n/a       n/a       n/a     n/a          n/a  388,974 um2  LANES = 8, outline from A
   r02    449ac4e  detailed placement  +0.71     0.00      n/a     30,697       n/a  526,138 um2  timing at placement met,
                                                                                                  channels and band congested
   r03    c73b074  trial global route  +0.63     0.00      n/a     993          n/a  n/a          orientation, corridors and
                                                                                                  widths of the outline
   r04    8f897bf  GDS, sign-off run   +0.327    0.00      +0.016  27           0    475,316 um2  first full pass: 26 checks
                                                                                                  pass, 3 fail (pending)
   r05    bba4af0  trial global route  n/a       n/a       n/a     1,221        n/a  n/a          central arrangement, probe
                                                                                                  table south, 610 um band
   r06    58799b8  detailed route      +0.006    0.00      n/a     46           n/a  n/a          row 1 raised; 0 router
                                                                                                  violations, no verdict yet
   r07    edec3c7  GDS, sign-off run   -0.205    -0.334    +0.043  0            0    480,404 um2  gcell rule for dout1 edges;
                                                                                                  SIGNOFF FAIL, ECO rounds off
   r08a   fd130a9  GDS, sign-off run   -0.294    -0.509    +0.001  0            0    482,350 um2  first ECO round: slew 703 to
                                                                                                  174 pins; port skew is to
                                                                                                  all registers' mean
   r08    1757ccd  ECO detailed route  n/a       n/a       n/a     allowed      0    n/a          chain ends moved, sizing on
                                                                                                  the extraction; stopped at
                                                                                                  DRT-0352 after antennas
   r09    6a0995c  GDS, sign-off run   -0.459    -1.307    +0.060  allowed      0    483,370 um2  ECO stage with corner
                                                                                                  extraction; clocks pass,
                                                                                                  scan_in behind hold cells
   r10    4809a51  GDS, sign-off run   +0.342    0.00      +0.057  allowed      0    483,714 um2  second ECO round: timing,
                                                                                                  clocks, antennas and slew
                                                                                                  pass; base of revision 2
   r11    e2e2a13  GDS, sign-off run   +0.296    0.00      +0.056  0            0    484,635 um2  revision 2 by ECO: equal,
                                                                                                  40 cells; electrical fails
                                                                                                  on the probe read nets
   r12    009333d  GDS, partial run    +0.346    0.00      +0.057  0            0    n/a          revision 2 again, patch nets
                                                                                                  driven: slew passes, 46
                                                                                                  cells and 156 diodes
   r13    36b03b4  GDS, partial run    n/a       n/a       n/a     allowed      0    n/a          ECO round 3: dout1[4]
                                                                                                  buffered, dout1[12] over
   r14    009333d  ECO antenna repair  n/a       n/a       n/a     0            n/a  n/a          revision 2 on r13; stopped
                                                                                                  when r15 replaced r13
   r15    11d339f  GDS, sign-off run   +0.338    0.00      +0.057  allowed      0    483,843 um2  ECO round 4: 9 SRAM outputs
                                                                                                  buffered; SIGNOFF OPEN on
                                                                                                  the die area alone
   r16    009333d  GDS, sign-off run   +0.344    0.00      +0.057  0            0    484,699 um2  revision 2 on r15: SIGNOFF
                                                                                                  OPEN on the die area alone
   r17    40c673d  ECO round 2         n/a       n/a       n/a     0            0    n/a          make signoff from a clean
                                                                                                  clone: stages equal to r07,
                                                                                                  r09 and r10; stopped
   r18    18103b6  clock tree trial    n/a       n/a       n/a     n/a          n/a  n/a          gates cloned: skew 0.425 ns,
                                                                                                  insertion 3.741 ns at ss
   r19    22c8234  clock tree trial    n/a       n/a       n/a     n/a          n/a  n/a          tap buffer removed: 3.366 ns,
                                                                                                  0.416 ns at ss, estimate
   r20    22c8234  ECO round 1         n/a       n/a       n/a     0            0    n/a          cloned gates routed: 3.274 ns
                                                                                                  and 0.595 ns at registers;
                                                                                                  clock-pin slew fails
   r21    c15bc2b  global route        n/a       n/a       n/a     stopped      n/a  n/a          copies behind leaf buffers:
                                                                                                  overflow in antenna repair
   r22    942bf09  trial global route  n/a       n/a       n/a     0            n/a  n/a          copy repeaters, SRAM pins
                                                                                                  fed: 3.463 ns, 0.514 ns at
                                                                                                  ss, estimate; rules off
   r23a   4e42e41  ECO round 1         n/a       n/a       n/a     0            0    n/a          make signoff, old tree:
                                                                                                  stages equal to r17; stopped
   r23b   3dcefae  ECO round 2         n/a       n/a       n/a     0            0    n/a          make signoff, cloned tree:
                                                                                                  3.456 ns, 0.627 ns at ss
                                                                                                  after ECO round 1; no
                                                                                                  verdict
   r24    89c2cac  trial global route  n/a       n/a       n/a     0            n/a  n/a          early-branch feeds: skew
                                                                                                  0.453 ns at ss, estimate;
                                                                                                  relays for far SRAM pins
   r25    062ad65  GDS, sign-off run   +0.217    0.00      +0.057  0            0    479,230 um2  make signoff, clean clone:
                                                                                                  SIGNOFF FAIL (electrical,
                                                                                                  one net); clock 3.425 ns,
                                                                                                  0.544 ns at ss
   r26    0b7830e  GDS, sign-off run   +0.307    0.00      +0.057  allowed      0    479,330 um2  r25's round 4 with driver
                                                                                                  buffers: electrical passes;
                                                                                                  fails record only (trial)
   r27    0b7830e  GDS, sign-off run   +0.206    0.00      +0.051  0            0    479,750 um2  make signoff, relays: FAIL
                                                                                                  on din0[31] of bank 4;
                                                                                                  clock 3.500 ns (over)
   r28    c97fa1f  GDS, sign-off run   +0.206    0.00      +0.051  allowed      0    479,546 um2  r27 and ECO round 5: SIGNOFF
                                                                                                  OPEN (die area); clock
                                                                                                  3.500 ns (over)
   r29    7480770  GDS, sign-off run   +0.206    0.00      +0.051  0            0    479,550 um2  make signoff, one command:
                                                                                                  SIGNOFF OPEN (die area);
                                                                                                  clock 3.500 ns (over)
   r30    2792092  GDS, sign-off run   +0.184    0.00      +0.050  0            0    480,452 um2  revision 2 on r28: SIGNOFF
                                                                                                  OPEN (die area); 55 cells,
                                                                                                  0 moved
   r31    02ced71  GDS, sign-off run   +0.184    0.00      +0.050  0            0    480,452 um2  make signoff-eco on r29:
                                                                                                  SIGNOFF OPEN (die area);
                                                                                                  clock 3.507 ns (over)
   r32    e839bf1  ECO round 1         n/a       n/a       n/a     0            0    n/a          clock split in the ECO
                                                                                                  stage: clock 3.451 ns,
                                                                                                  skew 0.436 ns after round 1;
                                                                                                  round 2 stopped (EST-0104)
   r33    18d4a17  ECO round 1         -0.430    n/a       +0.033  0            0    n/a          mended reset crossings, SRAM
                                                                                                  inputs at 0.5 ns; met2 0.20;
                                                                                                  west port-1 SRAM clock pins
                                                                                                  at 3.97 ns routed (over)
   r33p   18d4a17  GDS, sign-off run   -0.430    n/a       +0.033  0            0    484,030 um2  r33 routed, no ECO stage:
                                                                                                  SIGNOFF FAIL; a clk_dsp
                                                                                                  register on a clk_core leaf
   r33a   18d4a17  trial global route  n/a       n/a       n/a     3            n/a  n/a          relays for late fed SRAM
                                                                                                  clock pins: 2.92 to 3.55 ns;
                                                                                                  overflow, not taken
   r33b   18d4a17  trial global route  n/a       n/a       n/a     3            n/a  n/a          padding of gate copies:
                                                                                                  densest window 91% to 80%;
                                                                                                  overflow, not taken
   r34    2a6cb90  first global route  n/a       n/a       n/a     81           n/a  n/a          mended clock move, 7842 pins
                                                                                                  unchanged; stopped on
                                                                                                  overflow at dout1 edges
   r34t   2a6cb90  trial global route  n/a       n/a       n/a     1 to 3       n/a  n/a          100 iterations clear the
                                                                                                  edges; 1 to 3 gcells left in
                                                                                                  the band, not taken
   r35    646ee37  detailed route      0.00 GR   n/a       n/a     0            0    n/a          one-sided resets mended;
                                                                                                  machine shut down in the
                                                                                                  antenna repair's route
   t36    646ee37  trial global route  n/a       n/a       n/a     7            n/a  n/a          relay and padding on r35's
                                                                                                  placement: no relay, no
                                                                                                  clock gain, not taken
   r36    d8f00ab  ECO round 4         n/a       n/a       n/a     6            0    n/a          r35 made again: ECO rounds
                                                                                                  read -0.92 to -1.34 ns, then
                                                                                                  -0.28; short nets detoured
   r36p   8d03c11  GDS, sign-off run   -0.924    -5.811    +0.027  6            0    485,580 um2  r36 routed, no ECO stage:
                                                                                                  clock domains mended; own
                                                                                                  clock report passes
   r37    a86c4f4  detailed route      +0.06 GR  n/a       n/a     0            n/a  n/a          request fields mended; route
                                                                                                  at 565 after 21 iterations,
                                                                                                  stopped
   t37e   d8f00ab  trial ECO round     n/a       n/a       n/a     n/a          217  n/a          pins' box as guide of 36
                                                                                                  detoured nets: route ends at
                                                                                                  217, not taken
   t37p   a86c4f4  trial detailed      +0.04 GR  n/a       n/a     0            n/a  n/a          gate copies padded on r37's
                   route                                                                          placement: route 18% to 32%
                                                                                                  below r37's, not taken
   r38p   b66959d  detailed route      +0.04 GR  n/a       n/a     0            n/a  n/a          t37p made again: violations
                                                                                                  in two parser clusters;
                                                                                                  806 after 11, stopped
   r38g   b66959d  global route        n/a       n/a       n/a     1,156        n/a  n/a          every cell padded: wire +24%,
                                                                                                  over the limit, not taken
   t38a   b66959d  trial global route  n/a       n/a       n/a     320          n/a  n/a          met1 and met3 capacity cut
                                                                                                  on r38p: over the limit
   r38d   1fe950a  ECO round 5 crash   +0.23     n/a       +0.05   0            0    n/a          density 0.60: route 0 after
                                                                                                  14 iterations; ECO setup
                                                                                                  holds, SRAM input slew not
   r38dp  1fe950a  GDS, sign-off run   -0.738    -5.208    +0.010  0            0    487,650 um2  r38d routed, no ECO stage:
                                                                                                  own clock report fails
                                                                                                  (3.535 ns, skew 0.700 ns)
   r38d3  1fe950a  GDS, sign-off run   +0.232    0.00      +0.052  0            0    493,170 um2  r38d round 3 by hand: only
                                                                                                  SRAM input slew, 1 SRAM
                                                                                                  output cap, record fail
   t38s   1fe950a  GDS, partial run    +0.232    0.00      +0.052  0            0    n/a          SRAM input buffers at 90%
                                                                                                  on r38d3: 1 slew pin left
   r38d4  690b298  GDS, sign-off run   +0.231    0.00      +0.046  0            0    495,920 um2  r38d round 4 by hand with
                                                                                                  SRAM input stage: only
                                                                                                  record fails; clock report
                                                                                                  3.558 ns, skew 0.694 ns
   =====  =======  ==================  ========  ========  ======  ===========  ===  ===========  ===========================

The global route overflow of r02, r03 and r05 is that of a trial global
route of the global placement; r03's row is its last trial and r05's its
best at 3.725 mm2. r06's slack is the flow's own figure at ss_100C_1v60
after repair at global routing, with parasitics from the global route. The figures of r04
and r07 are the sign-off run's: setup slack at ss_100C_1v60, hold slack at
ff_n40C_1v95, both modes, with extracted parasitics; its overflow is that
of the route stage's global route.

The picture ``img/placed.png`` is that of r02's detailed placement, written
by ``make picture`` and reduced to 640 pixels wide with ImageMagick. The
picture ``img/routed.png`` is ORFS's final routing view of r04
(``final_routing.webp.png`` of the final report), reduced to 800 pixels
wide. The picture ``img/r07_routed.png`` is the same view of r07, reduced
with ImageMagick to 800 pixels wide, and ``img/r08_routed.png`` that of
r08a.

r08a and r08 are ECO rounds on r07's routed database (record
``r08_eco_rounds.rst``): their global route is r07's, and r08's ECO round
routes incrementally with congestion allowed, so its overflow column says
so; its DRC column is the detailed router's count before the antenna
repair, and it reached no sign-off. r09 is the ECO stage as committed,
one round on r07's routed database (record ``r09_eco_stage.rst``), with
the same global route and congestion allowed in its incremental route.
r10 is the stage's second round on r09's routed database (record
``r10_second_round.rst``); the ECO stage as committed from commit 4809a51
runs both rounds. The pictures ``img/r09_routed.png`` and
``img/r10_routed.png`` are the final routing views of r09 and r10, reduced
as above. r11 is the functional ECO of the second revision on r10's final
database (record ``r11_functional_eco.rst``); its global route column is
that of its incremental route, which kept the stock stop. r12 is the same
ECO with its nets driven (record ``r12_patch_drive.rst``); its figures are
from a partial sign-off run (electrical, slack and antenna). r13 and r15
are the ECO stage's rounds 3 and 4 on r10's and r13's routed databases,
and r14 a try of the second revision on r13 (record
``r13_pin_buffers.rst``); r13's row is from a partial run (electrical).
The ECO stage as committed from commit 11d339f runs four rounds. r16 is
the second revision on r15's final database (record
``r16_functional_eco.rst``). The
picture ``img/r15_routed.png`` is r15's final routing view, reduced as
above. r19 is a set of clock tree trials from one placement (record
``r19_clock_tree.rst``), and r20 routes r19a's tree with ``make signoff
EFC_GATE_CLONES=1`` on a clean clone and was stopped in its first ECO
round (record ``r20_cloned_gates_routed.rst``). r20's figures are those of
the own clock report on its routed database, and its DRC column is the
detailed router's count. r21 routes r19h's tree on the same clone and
stopped in the global route stage (record ``r21_leaf_copies_route.rst``).
r22 is a set of clock tree trials from the same placement and a trial of
the global route stage on the best of them (record
``r22_copy_repeaters.rst``); its insertion and skew are those of the own
clock report with placement estimates. r23a and r23b run ``make signoff``
from clean clones (record ``r23_clean_signoff.rst``); r23b's commit is the
one its ECO stage ran on (942bf09 to the routed database), its clock
figures are those of the own clock report on its first ECO round's
database, and its
DRC column is the detailed router's count. The picture
``img/r23b_routed.png`` is r23b's routed database. r24 is a set of clock
tree trials from the same placement, with global route trials of three
of them (record ``r24_clock_feeds.rst``); its commit is the last of the
trials', its skew that of the own clock report with placement estimates
on trial r24a's tree (and r24g's). r25 is ``make signoff`` from a clean
clone with an empty build folder, run to its end (record
``r25_clean_signoff.rst``); its clock figures are the own clock report's
on its final database.
r26 runs r25's last ECO round again from its third round's database with
the driver-buffer rule of commit 0b7830e, then the finish and a sign-off
run without ``--record`` (record ``r26_driver_buffers.rst``); its stages
before that round are r25's.
r27 is ``make signoff`` from a clean clone beside the repository, with
the SRAM clock relays and the driver buffers (record
``r27_clean_signoff.rst``); its clock figure is the own clock report's on
its final database.
r28 is r27 with the ECO stage's fifth round run on its fourth round's
database at the same thread count, then the finish and a sign-off run
with ``--record`` (record ``r28_fifth_round.rst``).
r29 is ``make signoff`` from a clean clone beside the repository, to its
end (record ``r29_clean_signoff.rst``); it reproduces r28's figures.
r30 is the second revision made on r28's final database by ``make
eco-layout`` at five threads, then a sign-off run of its configuration
with ``--record`` (record ``r30_rev2_on_r28.rst``); its overflow column
says that the ECO route's incremental global route, which keeps the stock
stop on overflow, did not stop (the antenna repairs' own routes allow
congestion).
r31 is ``make signoff-eco`` on r29's clone, the second revision from a
clean checkout (record ``r31_clean_signoff_eco.rst``).
r32 is ``make signoff`` on a clean clone with the ECO stage's clock split
(record ``r32_clock_split.rst``); its ECO round 2 stopped on the split's
placement estimate (EST-0104), and its figures are the own clock report
on ECO round 1's database.
r33 is ``make signoff`` on a clean clone of the mended design (record
``r33_reset_crossings.rst``); its first start stopped in the global route
with 120 tracks of overflow and it ran again from the global route at
commit 18d4a17. Its WNS and hold are sign-off's on the routed database
before the ECO stage, and the session ended in the ECO stage.
r33p is r33's routed database finished to GDS without the ECO stage and
signed off with the locked limits (record ``r33_reset_crossings.rst``,
section 8); the clock fault it found is mended at commit 2a6cb90.
r33a and r33b are trials of the clock tree step on copies of r33's
placement (patches ``r33a_sram_relay.patch`` and
``r33b_clock_padding.patch`` on commit 18d4a17, record
``r33_reset_crossings.rst``, sections 6 and 7), judged after a first
global route that allows overflow; their overflow column counts gcells
with one track over.
r34 is ``make signoff`` on a clean clone of commit 2a6cb90 from the clock
tree stage, its build holding copies of r33's placement stages (record
``r34_clock_domains.rst``); its first global route stopped it. r34t
stands for its four trials of the first global route (same record,
Table 1); the overflow column counts gcells with one track over.
r35 is ``make signoff NUM_CORES=12`` on a clean clone of commit 646ee37
(record ``r35_one_sided_resets.rst``); its WNS is the global route
stage's estimate, and its build did not survive the machine's shutdown.
t36 is a trial of the clock tree step with ``r33a_sram_relay.patch`` and
``r33b_clock_padding.patch`` on r35's placement (same record, section
4); its overflow column counts gcells with one track over.
r36 is ``make signoff NUM_CORES=12`` on a clean clone of commit d8f00ab,
whose layout inputs equal r35's (record ``r36_one_sided_resets.rst``);
it was stopped in its ECO stage. r36p is r36's routed database finished
to GDS without the ECO stage and signed off from commit 8d03c11 with the
locked limits (same record, section 4); its commit column names the
repository of the sign-off run.
r37 is ``make signoff NUM_CORES=10`` on a clean clone of commit a86c4f4
(record ``r37_request_fields.rst``); its WNS is the global route stage's
estimate, and it was stopped in its detailed route. t37e is round 2 of
r36's ECO stage run again with ``t37e_guide_boxes.patch`` (same record,
section 4); its DRC column gives the violations left by the round's
detailed route at its iteration limit. t37p is r37 from its placement
with ``r33b_clock_padding.patch`` (same record, section 5), stopped in
its detailed route.
r38p, r38g, t38a and r38d are ``make route`` on clean clones of commit
b66959d in the build cache, each with its change to the flow in the work
tree (record ``r38_placement_density.rst``, Table 1); r38d's change is
committed as 1fe950a, which its commit column names. r38p's, t38a's and
r38d's WNS are the global route stage's and the ECO stage's estimates
on the extraction. r38dp is r38d's routed database finished to GDS
without the ECO stage and signed off from commit 1fe950a with the locked
limits (same record, section 5). r38d3 is r38d's third ECO round's
database finished to GDS by hand and signed off the same way (same
record, section 4.2); t38s is the SRAM input stage at 90% of the limit on
that database, judged by ``--only electrical,antenna,slack`` (section
4.1). r38d4 is r38d's fourth round's database with the SRAM input stage
of commit 690b298, finished by hand and signed off from commit 626bf06
(section 4.3). r38d's WNS is the extraction's before round 5, which
crashed.
