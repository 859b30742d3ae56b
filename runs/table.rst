Runs
====

Slack is at SS with 5% OCV, the 10% SRAM derate and 30 ps of setup
uncertainty, with ideal clocks; hold is at FF before the clock tree. Area is
cell area without taps, and utilisation counts cells, taps and SRAMs over the
core. Figures that rest on the SRAMs' typical-only views are estimates.

===  ========================  =============  ==========  ========  ==========  ============  =====  ======  =============
Run  Name                      Stage reached  WNS (ps)    TNS (ps)  Hold (ps)   Overflow      DRC    Cells   Area (um2)
===  ========================  =============  ==========  ========  ==========  ============  =====  ======  =============
001  slice-synth               synthesis      +2 (est.)   0         not run     not run       --     21,968  3,059.6
002  slice-macros-pair         global route   +39.6       0         -6.5        0 (16,581)    --     24,555  4,003 (53.79%)
003  slice-macros-stacked      global route   +38.9       0         -9.1        0 (1,355)     --     24,647  3,993 (53.76%)
004  slice-port-buffers        placement      +61.1       0         -8.9        not run       --     24,484  3,975 (53.67%)
005  slice-ci                  gl. placement  +78.0       0         -9.3        not run       --     24,596  3,971 (53.67%)
006  slice-groute              global route   +42.6       0         -8.1        0 (2,731)     --     25,913  4,178 (53.75%)
===  ========================  =============  ==========  ========  ==========  ============  =====  ======  =============

Overflow is the router's final figure, with that of its first routes in
brackets. DRC needs detailed routing, which no run has reached yet. Runs 001
to 005 used one revision of the RTL (21,968 cells after synthesis), and run
006 a later one (23,203 cells) with the floorplan of run 003. Its worst path
at placement was +52.2 ps.
