Runs
====

Each row is a layout run that decided something, with the stage it reached and
the figures of its last stage. Setup is the worst slack at SS with the 5%
derate and the uncertainty, hold the worst at FF; TNS was 0 in every row.
Figures up to routing come from the flow's own timing, the sign-off rows from
the sign-off command. Overflow counts global-route edges short of tracks.

=====  ========  =====  ==================  ========  =======  ========  ==========  ==========
Level  Commit    N      Stage               Setup     Hold     Overflow  DRC         Cell area
=====  ========  =====  ==================  ========  =======  ========  ==========  ==========
tile   167e391   2      placed              +30 ps    ideal    -         -           -
tile   c53821a   1      sign-off, whole     +42.3 ps  +8.5 ps  0         0           7,691 um2
top    c0d23b4   2      placed              +14.9 ps  +1.6 ps  -         -           -
top    872b272   1      global route        +29.7 ps  +7.0 ps  0         -           -
top    f7af17a   1      routed, GDS         +38.0 ps  +5.9 ps  0         0 (router)  -
top    9be0ab9   1      sign-off, whole     +43.0 ps  +5.6 ps  0         0           5,772 um2
top    de291b2   1      sign-off, no DRC    +43.0 ps  +5.6 ps  0         -           5,772 um2
top    9eb42a0   1      rebuilt, timing     +61.0 ps  +7.8 ps  0         -           -
tile   97c77bd   1      Vt recovery, slack  +15.9 ps  +8.7 ps  0         -           -
top    97c77bd   1      Vt recovery, slack  +10.6 ps  +6.2 ps  0         -           -
=====  ========  =====  ==================  ========  =======  ========  ==========  ==========

The tile's first placement missed by 72 ps on the multiplier's partial-product
stage, whose operand register fans out to four multipliers. Setup repair after
detailed placement took it to +30 ps; no RTL change was needed. The top's
first routed run carried 18,484 buffers that the layout tool's crosstalk repair
put on the nets into and over the tiles, which no limit asks for; with that
repair left out the top routed with no edge short of tracks. The duplicate
supply vias at the SRAMs' edges gave 344 V6 cut-spacing markers until they were
removed after the grid was built.

The last row is the top rebuilt by ``make handoff`` after synthesis stopped
reading assertions (23,451 cells of the top's own logic), judged by sign-off's
slack, electrical and clocks checks only: all pass, with 414 ps of clock
latency and 22.8 ps of skew over the top's own flops. It has no whole run.

The two Vt recovery rows are the routed tile and the older routed top after
the Vt recovery stage, judged by sign-off's slack and power checks only, on
copies of their databases; the top still read the tile's views from before
the stage.

Records of the decisions: ``numerics-accuracy.rst`` (covariance shift, noise
term, and the block and column exponent rules), ``tile-size.rst`` (MAC cells
per tile), ``throughput.rst`` (group interval), ``schedule.rst`` (the cycle
schedule of the second structure), ``mutants.rst`` (mutant check),
``clock-skew.rst`` (the skew measure at SS and FF), ``vt-recovery.rst`` (Vt
recovery and leakage before and after) and ``top-added-cells.rst`` (what the
top's repair adds). The sign-off excerpts are in
``signoff/reports``.
