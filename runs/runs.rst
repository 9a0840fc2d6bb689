Runs
====

One row for each run that decided something, failed ones too.
Slack is at the slow corner (1.08 V, 125 C) in func unless a row says otherwise, and area is standard cells without the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - R001
     - synthesis
     - -0.60 (estimate, no repair)
     - -37.7
     - 
     - 
     - 
     - 579,534
     - ``r001_trial_synthesis.rst``
   * - R002
     - detailed placement
     - +1.01 (ideal clocks)
     - 0
     - not timed
     - 
     - 
     - 679,959 (scan flops)
     - ``r002_first_placement.rst``
   * - R003
     - GDS and sign-off
     - +1.088 (slow), +3.379 (fast)
     - 0
     - +0.071 (fast)
     - 0
     - 0 router, 0 deck
     - 757,013
     - ``r003_first_signoff.rst``
   * - R004
     - GDS and whole sign-off
     - +1.130 (slow), +3.345 (fast)
     - 0
     - +0.067 (fast)
     - 0
     - 0 router, 0 deck
     - 750,931
     - ``r004_outline_and_window.rst``
   * - R005
     - GDS, ECO stage and whole sign-off
     - +1.129 (slow), +3.291 (fast)
     - 0
     - +0.078 (fast)
     - 0
     - 0 router, 0 deck
     - 752,727
     - ``r005_review_findings.rst``
   * - R006
     - clean checkout: GDS, whole sign-off, views, release
     - +1.129 (slow), +3.291 (fast)
     - 0
     - +0.078 (fast)
     - 0
     - 0 router, 0 deck
     - 752,727
     - ``r006_clean_checkout.rst``
   * - R007
     - clean checkout: GDS, whole sign-off (PASS), views, release
     - +1.129 (slow), +3.291 (fast)
     - 0
     - +0.078 (fast)
     - 0
     - 0 router, 0 deck
     - 752,727
     - ``r007_release.rst``
   * - R008
     - release 1.1 ECO, first form of the fix, with release 1.0's testbench: patch, layout, whole sign-off
     - +1.129 (slow), +3.291 (fast)
     - 0
     - +0.078 (fast)
     - 0
     - 0 router, 0 deck
     - 753,323
     - ``r008_first_eco.rst``
   * - R009
     - clean checkout: releases 1.0 and 1.1 to GDS, both whole sign-off runs (PASS), views of 1.1, release of 1.1
     - +1.129 (slow), +3.291 (fast)
     - 0
     - +0.078 (fast)
     - 0
     - 0 router, 0 deck
     - 753,335 (1.1)
     - ``r009_release_1_1.rst``
   * - R010
     - clean checkout: releases 1.0 and 1.1 signed off (PASS), then stopped at release 1.2's sign-off, whose patched sources make signoff did not build
     - +1.129 (slow), +3.291 (fast)
     - 0
     - +0.078 (fast)
     - 0
     - 0 router, 0 deck
     - 753,335 (1.1)
     - ``r012_release_1_2.rst``
   * - R011
     - clean checkout of 62e4604: cut off when its machine was shut down, before the views of 1.2; its build folder and logs were lost, so no figure of it is recorded
     - --
     - --
     - --
     - --
     - --
     - --
     - ``r012_release_1_2.rst``
   * - R012
     - clean checkout: releases 1.0, 1.1 and 1.2 to GDS, all three whole sign-off runs, views of 1.2, release of 1.2
     - +1.129 (slow), +3.291 (fast)
     - 0
     - +0.078 (fast)
     - 0
     - 0 router, 0 deck
     - 777,155 (1.2)
     - ``r012_release_1_2.rst``

   * - R013
     - six-lane derivative: first synthesis
     - -0.32 (estimate, no repair)
     - -7.3
     - 
     - 
     - 
     - 477,783
     - ``r013_bpe6_synthesis.rst``
   * - R014
     - six-lane derivative on a provisional die: placement, tree, route, post-route repair
     - +1.119 (slow), +3.461 (fast)
     - 0
     - +0.056 (fast)
     - 0
     - 0 router
     - 621,045
     - ``r014_bpe6_first_placement.rst``
   * - R015
     - six-lane derivative on its outline: GDS with spares, whole sign-off (all but record passed), own scripts
     - +1.127 (slow), +3.350 (fast)
     - 0
     - +0.042 (fast)
     - 0
     - 0 router, 0 deck
     - 640,396 (with spares)
     - ``r015_bpe6_first_pass.rst``
   * - R016
     - clean checkout: releases 1.0, 1.1 and 1.2 and the six-lane derivative to GDS, all four whole sign-off runs (PASS), own scripts
     - +1.127 (slow), +3.350 (fast), derivative
     - 0
     - +0.042 (fast), derivative
     - 0
     - 0 router, 0 deck
     - 640,396 (derivative)
     - ``r016_bpe6_closing.rst``
   * - R017
     - release of the six-lane derivative from a clean checkout: releases 1.0 to 1.2 and the derivative to GDS, all four whole sign-off runs (PASS), ``--release`` on the derivative (PASS), its views and read-back, own scripts
     - +1.127 (slow), +3.350 (fast), derivative
     - 0
     - +0.042 (fast), derivative
     - 0
     - 0 router, 0 deck
     - 640,396 (derivative)
     - ``r017_bpe6_release.rst``
   * - R018
     - release 1.3 from a clean checkout: releases 1.0 to 1.3 and the derivative to GDS, all five whole sign-off runs (PASS), ``--release`` on release 1.3, its views and read-back, own scripts
     - +1.129 (slow), +3.291 (fast), release 1.3
     - 0
     - +0.078 (fast), release 1.3
     - 0
     - 0 router, 0 deck
     - 777,155 (release 1.3, no cell changed)
     - ``r018_release_1_3.rst``
   * - R019
     - release 1.4 from a clean checkout: releases 1.0 to 1.4 and the derivative to GDS, the whole sign-off runs (PASS but release 1.4's planted fault, which did not apply; PASS after its fix), ``--release`` on release 1.4, its views and read-back, own scripts
     - +1.129 (slow), +3.290 (fast), release 1.4
     - 0
     - +0.078 (fast), release 1.4
     - 0
     - 0 router, 0 deck
     - 777,155 (release 1.4, no cell changed)
     - ``r019_release_1_4.rst``
   * - R020
     - first layout of the derivative's release 1.1 to GDS with its spares, and its sign-off run stopped after ``goals`` (FAIL in ``gatesim`` on a flaw of the merged bench, every other check reached PASS, ``drc`` included)
     - +1.128 (slow), +3.357 (fast), flow's own report
     - 0
     - +0.045 (fast)
     - 0
     - 0 router, 0 deck
     - 609,520 before the spares (derivative's release 1.1)
     - ``r020_bpe6_ring_trial.rst``
   * - R021
     - release run of the derivative's release 1.1 from clean checkouts: releases 1.0 and 1.1 and the derivative's release 1.0 whole (PASS), the derivative's release 1.1 whole (FAIL in ``faults`` alone, whose builds took the patch list twice) and ``faults`` on the mended commit (PASS), release 1.4 whole, own scripts; releases 1.2 and 1.3 stopped and not run again
     - +1.124 (slow), +3.338 (fast), derivative's release 1.1
     - 0
     - +0.047 (fast), derivative's release 1.1
     - 0
     - 0 router, 0 deck
     - 641,283 with spares (derivative's release 1.1)
     - ``r021_bpe6_release_1_1.rst``
   * - R022
     - sign-off of the derivative's release 1.1 from a clean checkout: whole run and run at the release bars (both PASS), its views and read-back, release 1.4 at the release bars (PASS), releases 1.2 and 1.3 whole, own scripts
     - +1.124 (slow), +3.338 (fast), derivative's release 1.1
     - 0
     - +0.047 (fast), derivative's release 1.1
     - 0
     - 0 router, 0 deck
     - 641,283 with spares (derivative's release 1.1)
     - ``r022_bpe6_release_1_1_signoff.rst``
