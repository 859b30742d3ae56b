Runs
====

Slack is at SS with 5% OCV, the 10% SRAM derate and 30 ps of setup
uncertainty, and hold is at FF. Up to run 006 the clock is ideal. From run
007 on it is propagated through the tree, and from run 008 on the wires
are extracted. Area is cell area without taps and fill, and utilisation
counts cells, taps and SRAMs over the core. Figures that rest on the SRAMs'
typical-only views are estimates.

===  ========================  =============  ==========  ========  ==========  ============  =====  ======  =============
Run  Name                      Stage reached  WNS (ps)    TNS (ps)  Hold (ps)   Overflow      DRC    Cells   Area (um2)
===  ========================  =============  ==========  ========  ==========  ============  =====  ======  =============
001  slice-synth               synthesis      +2 (est.)   0         not run     not run       --     21,968  3,059.6
002  slice-macros-pair         global route   +39.6       0         -6.5        0 (16,581)    --     24,555  4,003 (53.79%)
003  slice-macros-stacked      global route   +38.9       0         -9.1        0 (1,355)     --     24,647  3,993 (53.76%)
004  slice-port-buffers        placement      +61.1       0         -8.9        not run       --     24,484  3,975 (53.67%)
005  slice-ci                  gl. placement  +78.0       0         -9.3        not run       --     24,596  3,971 (53.67%)
006  slice-groute              global route   +42.6       0         -8.1        0 (2,731)     --     25,913  4,178 (53.75%)
007  slice-clock-tree          clock tree     +30.2       0         +10.0       not run       --     28,790  4,417 (54.71%)
008  slice-route               GDS            +32.9       0         +8.1        0 (1,856)     0      30,408  4,512 (55.09%)
009  slice-signoff             sign-off       +52.9       0         +7.9        0 (1,856)     0      30,408  4,512 (55.09%)
010  tracker-entries           synthesis      --          --        not run     not run       --     22,097  3,070.4
011  slice-14-entries          sign-off       +50.9       0         +8.8        0 (1,129)     0      29,504  4,371 (55.21%)
012  slice-grid-ir             sign-off       +62.7       0         +8.9        0 (1,900)     0      30,117  4,402 (55.34%)
013  layer-rc-flat-timing      own checks     --          --        --          --            --     --      --
014  slice-freeze-outline      floorplan      --          --        not run     not run       --     22,103  3,823.6
015  slice-frozen-signoff      sign-off       +67.2       0         +9.3        0 (1,335)     0      29,313  4,321 (55.01%)
016  layer-rc-rules            GDS            +47.7       0         +6.1        724           0      --      --
017  slice-wb-done-signoff     sign-off       +64.3       0         +5.1        0 (1,809)     0      29,607  4,383 (55.26%)
018  slice-signoff-top-rtl     sign-off       +64.3       0         +5.1        0 (1,809)     0      29,607  4,383 (55.26%)
019  slice-line-outputs        sign-off       +55.4       0         +8.6        0 (1,341)     0      30,255  4,396 (55.31%)
020  slice-flush-walk          sign-off       +79.6       0         +7.5        0             0      --      4,363
021  slice-grid-halo           sign-off       +78.7       0         +8.2        0             0      30,249  4,394 (55.31%)
022  slice-release             sign-off       +78.7       0         +8.2        0             0      30,249  4,394 (55.31%)
023  slice-release-2           sign-off       +78.7       0         +8.2        0             0      30,249  4,394 (55.31%)
024  slice-release-3           sign-off       +78.7       0         +8.2        0             0      30,249  4,394 (55.31%)
025  slice-port-faults         sign-off       +59.5       0         +8.4        0             0      29,871  4,368 (55.20%)
026  slice-flush-drain         sign-off       +67.6       0         +8.6        0             0      31,883  4,613 (56.20%)
027  slice-replay-pick         sign-off       +69.3       0         +7.3        0             0      32,528  4,616 (56.21%)
===  ========================  =============  ==========  ========  ==========  ============  =====  ======  =============

Overflow is the router's final figure, with that of its first routes in
brackets. DRC is the router's count after detailed routing, and at
sign-off the deck's count beyond the stock markers. Runs 009, 011 and 012 give
the sign-off command's own extracted figures. Runs 001 to 005 used one
revision of the RTL (21,968 cells after synthesis), runs 006 to 009 a later
one (23,203 cells) with the floorplan of run 003, and run 011 the tracker
at 14 entries (22,097 cells), as does run 012. Run 014 synthesized the
frozen RTL and laid out its floorplan only; its area is cell area after the
scan swap. Run 015 laid out the frozen RTL to GDS and passed the whole
sign-off run. Run 016 gives its sign-off timing only (the run was
stopped), and run 017 adds the slice input ``wb_done`` (review row R24). Run 018 signed off run 017's layout again on the RTL and bench of run 113. Run 019 drives the line outputs from their registers with a 650 ps budget and mends the tag SRAMs' via pads, run 020 adds the flush fix of review row R33, and run 021 stops the core grid 0.81 um off each SRAM; their figures are the sign-off command's, and run 020's sign-off fails on its static drop. Run 022 is the slice of the first try at release 1.0, built by ``make signoff`` from a clean clone of commit 3e8aba1, and repeats run 021. The worst path of run 006
at placement was +52.2 ps.

Top (qpc_cache)
---------------

The top's runs are numbered from 101. Slack is at SS with 5% OCV and 30 ps
of setup uncertainty, with ideal clocks and the slices' own Liberty views,
and hold is at FF before any hold repair. Overflow is the router's total
over the layers, with that of its first routes in brackets. Area is cell
area without taps.

===  ========================  =============  ==========  ========  ==========  ==================  =====  ======  ==========
Run  Name                      Stage reached  WNS (ps)    TNS (ps)  Hold (ps)   Overflow            DRC    Cells   Area (um2)
===  ========================  =============  ==========  ========  ==========  ==================  =====  ======  ==========
101  top-floorplan-standin     floorplan      not run     not run   not run     not run             --     --      --
102  top-synth                 synthesis      -209 est.   -1,502    not run     not run             --     24,629  4,204
103  top-band-52               global route   -357.5      -107,004  -5.1        286,861 (512,914)   --     57,244  7,471
104  top-band-77               global route   -182.1      -1,348    -5.4        0                   --     46,663  6,358
105  top-column-merges         global route   -189.0      -942      -5.4        0 (29,897)          --     48,798  6,873
106  top-reset-gating          global route   +7.5        0         -5.5        0 (27,505)          --     49,213  6,867
107  top-first-route           routed         -167.9      -18,710   +10.0       0                   2,728  68,680  9,408
108  top-routed                sign-off (*)   -153.0      -5,171    +2.9        0                   0      72,314  9,654
109  top-scan-en-exception     global route   -156.7      -61,640   +10.0       4,857 nets across   --     --      --
                                                                                5,160 tracks
110  top-density-40            repair round   -70.5       -1,428    +10.0       0                   1,750  70,196  9,584
111  top-hub-stages-cut        repair round   -181.7      -31,837   +10.1       22                  3,028  75,094  10,612
112  top-band-108              repair round   -133.5      -17,019   +10.0       10                  72     79,171  10,913
113  top-grid-halo             sign-off       -171.0      -3,529    +7.6        28                  4      71,534  10,358
114  top-crossing-trial        global route   -212.1      --        --          4,545 edges         --     --      --
115  top-line-budget           sign-off       -132.4      -1,325    +8.1        38 edges            0      71,408  10,363
116  top-reset-rtl             repair round   -214.7      -8,536    +10.0       9 edges             3,587  --      --
117  top-corner-rows           final          -131.3      -2,706    +5.7        46 edges            0      75,441  10,662
118  top-release               sign-off (*)   -178.8      -3,673    +5.0        46 edges            0      77,240  10,880
119  top-late-hold-cells       repair round   -263.9      -8,344    --          46 edges            49,262 --      --
120  top-release               sign-off       -153.6      -3,052    -18.7       46 edges            0      77,339  10,930
121  top-clock-trunk           global route   -139.1      -10,253   +10.1       24 edges            --     --      --
122  top-trunk-port-registers  global route   -409.3      -15,607   +10.0       6 edges             --     --      --
123  top-hold-reference        sign-off (s)   -144.5      -3,741    +5.0        46 edges            0      77,260  10,923
124  top-crossings             sign-off       -151.7      -708      +5.9        34 edges            0      74,003  10,726
125  top-port-faults           sign-off       -96.4       -1,538    +9.0        48 edges            0      77,743  11,104
126  top-flush-drain           sign-off       -113.0      -2,457    -0.6        46 edges            0      77,505  11,017
127  top-replay-pick           sign-off       -34.6       -298      +10.3       4 edges             0      75,462  10,714
===  ========================  =============  ==========  ========  ==========  ==================  =====  ======  ==========

Runs 102 to 104 used the hub as it stood before commit e6d5b8a, and run
105 the hub of that commit. Run 102's slack is the synthesis estimate. The
band was 52.4 um in run 103 and 76.7 um in runs 104 and 105. In runs 104
and 105 every failing endpoint is an AXI4-Lite output released by a
core-clock register. Run 106 used the port gating of commit 58a5632; its
placement meets, and its global-route figure is -154.6 ps (TNS -3,389 ps).

From run 107 on, the clock tree is built and the hold figure is at FF after
hold repair. Runs 107 and 109 give the figure after the tree (109 never
routed), run 110 the global-route figure, and run 108 the extracted final
figure with the constraints of commit 9ded478. DRC is the router's count
after detailed routing (run 110: after the repair round). Runs 107 to 110
used the RTL of commit 92dd517 and the slice views of run 012. (*) Run
108's whole sign-off run did not finish its DRC windows, and its sign-off
slack is -166.8 ps against the flow's -153.0 ps.

Run 111 used the RTL with the hub's skid buffers and ``wb_done`` and the
slice views of run 017. Its slack and TNS are the global-route figures
after repair (-39.5 ps placed, -113.9 ps after the tree), its cells and
area those of the global route, and its DRC the router's count after the
repair round. Extraction refused its shorted layout.

Runs 112 and 113 used the RTL with the two reset-crossing changes (review
row R30) and a band of 108.54 um (review row R31). Run 112's figures are
those of run 111's kind; its extraction refused 10 nets. Run 113, with the
core grid kept off the slices, gives the flow's extracted final figures
at SS (setup) and FF (hold), and the router's count after detailed
routing, all 4 inside the supply grid.

Runs 114 to 116 use run 019's slice views. Run 114 held every scheduler
port buffer in its pin's column and was stopped at the global route behind
the tree. Run 115, with the RTL of run 113 at commit 046a0f4, gives the
flow's extracted final figures after the repair stage on extracted wires,
and the router left no violation after one repair round. Run 116 used the
RTL with one CSR reset synchronizer (review row R32); its figures are the
global route's, and its route repair stopped on 3,587 violations.

Runs 117 and 118 use the present RTL (review rows R32 and R33) and run
021's slice (run 022 for 118, which is the same layout), with the hub rows
cut at the notch's corner and a route repair that reroutes each
violation's neighbours. Their figures are the flow's extracted final ones,
and DRC is the router's count after the one repair round that each needed.
Run 118 is the top of the first try at release 1.0, built by ``make
signoff`` from a clean clone of commit 3e8aba1; up to global routing it
matches run 117 exactly, and its detailed route differs (470 violations
against 433). Its sign-off (*) was cut off before it finished, so it has no
verdict (its record lists what had finished). Run 119 freed the delay
cells after the global-route stage's setup repair; its global route
crowded and its detailed route failed, and its figures are the global
route's. Run 023 is the slice of the same build and repeats run 022.
Runs 024 and 120 are release 1.0's build, ``make signoff`` from a clean
clone of commit e91b9ba. Run 120's figures are the sign-off command's,
with hold at FF, and DRC is the router's count after its one repair
round. Run 121 replaces the stock tree with a trunk along the band and
was taken to global route only. Run 122 is that trunk with the registers
on budgeted port paths kept at the mean, also to global route only. Run
123 takes run 120's routed database through the ECO and final stages again
with the parasitics read before the constraints; (s) marks a sign-off run
of the slack and electrical checks only, whose figures are given. Run
124 is the current flow's top (staggered output buffers and crossing
repeaters), built on the release's slice in two folders rather than from a
clean checkout.
Run 125 is the current flow's top on run 025's slice, with the mends of
the faults seen at the ports, built from a clean folder with run 025.
Run 026 is the slice with the flush drain, the waiting list's
oldest-ready replay and the error answers' miss bit. Run 126 is the top on
run 026's slice with the hub's half of the flush mend, laid out again from
placement after the first build's route repair failed at the hub's corner
(its record gives both builds). Run 027 is the slice with the replay queue's
oldest-ready pick. Run 127 is the top on run 027's slice, with the
scheduler outputs bounded to their straight routes, setup repaired again
after the spread at placement, and the routed repair's setup pass and
margins (its record gives both builds).
