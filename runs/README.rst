=====================
Mildura-LDEC run log
=====================

Each row is one run of the flow that decided something. Setup and hold are the worst slack in func at the slow
corner (SS, 0.63 V, 100 C) with placement parasitics and ideal clocks unless the stage says otherwise. Area is the
standard-cell area reported by the placer, without macros. A record of each run is in the file named in the first
column.

.. list-table:: Table 1  Runs
   :header-rows: 1
   :widths: 22 10 14 9 9 9 9 7 11

   * - record
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - 01-trial-synthesis.rst
     - 8f52246
     - floorplan
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 9,196 (synthesis)
   * - 02-first-placement.rst
     - 8f52246
     - placement
     - -3,615.6 (capture)
     - -1,856,039 (capture)
     - -4.9
     - n/a
     - n/a
     - 13,919
   * - 03-placement-closure.rst
     - 86f059d
     - placement
     - -14.1
     - -237.0
     - -4.9
     - n/a
     - n/a
     - 14,090
   * - 04-scan-and-clock-tree.rst
     - cfac967
     - clock tree
     - +4.3
     - 0
     - +35.1 (SS), +11.9 (FF)
     - n/a
     - n/a
     - n/a
   * - 05-route-and-first-signoff.rst
     - cfac967
     - routed, GDS, sign-off
     - +30.2 (extracted)
     - 0
     - +7.4 (FF)
     - 0
     - 0 router, 9 shorts
     - 8,857
   * - 06-slew-margin.rst
     - dfcc90c
     - routed, layout and timing sign-off
     - +39.8 (extracted)
     - 0
     - +8.4 (FF)
     - 0
     - 0 router, 9 shorts
     - n/a
   * - 07-clean-checkout-signoff.rst
     - 6bd6dfb (flow), 97bf3f1 (sign-off)
     - routed, GDS, full sign-off: SIGNOFF PASS
     - +37.2 (extracted)
     - 0
     - +4.2 (FF)
     - 0
     - 0
     - 8,921
   * - 08-tap-and-closure.rst
     - 83f1380
     - routed, GDS, full sign-off: SIGNOFF PASS
     - +37.5 (extracted)
     - 0
     - +13.9 (FF)
     - 0
     - 0
     - 9,325
   * - 09-release-1.0.rst
     - acc9ac1 (build of 83f1380)
     - hand-off views, release sign-off: SIGNOFF PASS
     - +37.5 (extracted)
     - 0
     - +13.9 (FF)
     - 0
     - 0
     - 9,325
   * - 10-mask-hold-eco.rst
     - 3a4f69c (ECO of c25c3f3 on run 08)
     - mask-hold ECO, sign-off: SIGNOFF PASS, [frozen] judged; setup below the +30 ps of release 1.1
     - +28.1 (extracted)
     - 0
     - +12.7 (FF)
     - 0
     - 0
     - 9,326
   * - 11-held-wire-eco.rst
     - cd90164 (1.0 rebuilt at f9ea92d)
     - 1.0 rebuilt and signed off again: SIGNOFF PASS; held-wire ECO routing: margins kept, SIGNOFF FAIL on 2 and 4 corner-spacing violations
     - +30.1 (1.0 rebuild, extracted)
     - 0
     - +13.1 (FF, 1.0 rebuild)
     - 0
     - 0
     - 9,325
   * - 12-release-1.1.rst
     - ec0cdf1 (1.0 built at 65f5235)
     - release 1.1: 1.0 rebuilt, SIGNOFF PASS; held-wire ECO, SIGNOFF PASS with [frozen] judged; hand-off 18 views; --release SIGNOFF PASS
     - +37.7 (extracted)
     - 0
     - +13.4 (FF)
     - 0
     - 0
     - 9,326
   * - 13-vt-swap.rst
     - e3b822f
     - threshold swap on the 1.1 ECO database (development): 36,253 cells to a higher threshold, report PASS, not signed off
     - +40.1 (extracted)
     - 0
     - +16.2 (FF)
     - 0
     - n/a
     - n/a
   * - 14-release-1.2.rst
     - 5a5b6ca
     - release 1.2 from an empty build: 1.0 and ECO SIGNOFF PASS, swap of 36,431 cells SIGNOFF OPEN on the whole-block leakage goal
     - +39.4 (extracted)
     - 0
     - +15.6 (FF)
     - 0
     - 0
     - n/a
   * - 15-release-1.2.rst
     - bd38d1a
     - release 1.2 with a second swap pass (36,695 cells): 1.0 and ECO SIGNOFF PASS, swap SIGNOFF OPEN on the whole-block leakage goal; hand-off 18 views; --release SIGNOFF FAIL on that goal alone
     - +39.4 (extracted)
     - 0
     - +15.6 (FF)
     - 0
     - 0
     - n/a
   * - 16-held-cells.rst
     - a7da579
     - reports on the release 1.2 database of run 15: a swap trial of each of the 807 cells left below RVT, hold-buffer count, cause of the gain on the worst path; nothing signed off again
     - +39.4 (extracted)
     - 0
     - +15.6 (FF)
     - 0
     - 0
     - n/a
   * - 17-bump-array.rst
     - b047ac6, bba8211
     - release 1.3: supply bumps of both rails on one 48 um array, M8 and M9 straps from it, whole layout built again; 1.0 and ECO SIGNOFF PASS, swap SIGNOFF OPEN on the whole-block leakage goal; IR VDD 1.36%, VSS 1.42%; hand-off 18 views
     - +36.3 (extracted)
     - 0
     - +16.5 (FF)
     - 0
     - 0
     - n/a
