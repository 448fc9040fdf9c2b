============================================================
Measurement run 2: wire delay from the global-route estimate
============================================================

1. Run
======

The wire delay measurement was run with ``make measure_wire_rc MEASURE_ESTIMATE=global_routing`` at
0a09c67 on the final database of release_2 (commit 8fcc719, whose final DEF a clean clone of 5bf1529
rebuilt with the same sha256). The session ran on 4 threads. It finds the routes of the routed block
afresh, with the layers and adjustment of the global-route stage, prices each layer with the generated
``set_layer_rc`` figures and compares each net's wire delay with the extraction, as the default
measurement of release_2 does for the placement estimate.

2. Results
==========

The table compares the two estimates on the same 11,833 nets longer than 20 um (451 more are held
constant by the mode and left out).

=========================  ==================  ==================  =========================
Estimate                   Median abs. error   95th percentile     Signed median
=========================  ==================  ==================  =========================
Placement (release_2)      36.9%               76.1%               -35% (ratio 0.65)
Global route (this run)    32.0%               58.7%               -31.1%
Target                     10%                 25%
=========================  ==================  ==================  =========================

Both estimates read low, and both spread widely. For the global-route estimate the 5th percentile of
the signed error is -58.1% and the 95th +15.0%.

3. Diagnosis
============

The extracted SPEF of this run gives the routed nets a median of 29.6 ohm and 0.191 fF per micron (10th
to 90th percentile 19.7 to 64.5 ohm and 0.158 to 0.228 fF). The placement estimate prices every wire at
24.5 ohm and 0.162 fF per micron, and the per-layer figures lie between 12 and 31 ohm and 0.150 and 0.176
fF per micron. The extraction is higher on both counts: its capacitance holds the coupling to
neighbouring wires in crowded routing, and its resistance the vias, which neither estimate carries.

A low median alone would be cured by higher figures. The spread is not. Scaling every estimate of the
measurement's net table by one factor (1.0 to 1.7 in steps, applied to nets.tsv of both runs) brought
the median down to 30% for the placement estimate and 20% for the global-route one at best, while the
95th percentile stayed at 58% or above and rose with the factor. The ratio of estimate to extraction
runs from 0.36 to 1.0 between the 5th and 95th percentiles already for nets of 20 to 40 um, where
detours and pin access decide the routed length. No single set of per-layer figures therefore meets
the targets, and the generated set-up was left as it is: raising its figures would change every
stage's repair for a median that still misses.

4. Decision
===========

The wire delay target stays open, with the figures of release_2 for the placement estimate, which times
placement and the clock tree. This run's figures stand beside them. Nothing of the layout changed.
