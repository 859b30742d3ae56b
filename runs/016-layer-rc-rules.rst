016 Layer RC from the extraction rules, and layer adjustments
=============================================================

A second and a third attempt at the layer RC target on the slice, after the
analysis of run 013. Both were laid out on the frozen RTL with the flow of
commit 448dd8e and ``make slice-views slice-layer-rc``. Neither is kept.

Attempt
-------

* The wire values for the estimate were derived from the extraction rules
  that sign-off uses (``rcx_patterns.rules`` of the kit's platform), for a
  wire between the layers above and below it, each neighbouring track
  taken as used with the slice's global-route usage of 0.2, and the
  resistance of a lone wire of minimum width.
* The global router's capacity on M3 was cut by 0.55 and on M6 by 0.6, so
  that its layer assignment follows the detailed router's, which moves
  vertical wire from M3 to M5.

=====  ===================  =======  ===================  =======
Layer  Before: routed /     Before   After: routed /      After
       global route (um)             global route (um)
=====  ===================  =======  ===================  =======
M2     35,441 / 28,526      -26.7%   38,557 / 36,865      -24.1%
M3     95,570 / 135,531     +52.6%   114,050 / 115,549    +9.9%
M4     64,688 / 59,644      +20.5%   59,839 / 60,671      +27.9%
M5     143,941 / 103,022    -33.5%   122,301 / 119,580    +6.9%
M6     25,342 / 32,469      +77.2%   26,105 / 25,480      +31.5%
total  --                   +1.2%    --                   +8.0%
long   nets within 15%      68.7%    --                   63.0%
=====  ===================  =======  ===================  =======

The adjustments brought the global router's lengths within 5% of the
detailed router's on every layer, but the totals moved away. The rules
give capacitance per um of drawn wire, while the estimate adds about 10%
over its own segments (the kit's values had absorbed that). M2, M4 and M6
still differ because one track occupancy cannot give the fitted values
of all layers (0.226, 0.155 and 0.130 fF/um), and tuning it per layer would
fit the numbers to this one layout. The run also lost 19.5 ps of setup at
sign-off (+47.7 ps), broke the slew limit at two hold buffers, placed
14.3 ps above the sign-off figure, and left 724 global-route edges over
capacity (the detailed route was still clean).

A third attempt used the router's own rule-based estimate (reading the
same extraction rules) on the global route of the first layout: +1.4% less
than extraction in total and 79.4% of long nets within 15%, still short
of 90%. It was run by hand and not put into the flow.

The target stays open with the best figure of the flow as it stands (run
015: +1.2% in total, -33.5% to +77.2% per layer, 68.7% of long nets).
