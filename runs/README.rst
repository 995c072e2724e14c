Runs
====

One row a run that decided something. Timing is at the slow corner (SS,
0.63 V, 100 C) with 5% derates and 27 ps setup uncertainty; before the clock
tree it uses ideal clocks. Area is standard-cell area without fill. A dash is a
figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
     - Utilization
   * - `tile-fitters <tile-fitters.rst>`_
     - fcf6620
     - tile
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 23,608
     - 4,135.7
     - -
   * - `top-first-synthesis <top-first-synthesis.rst>`_
     - 0e92683
     - top
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 71,386
     - 22,630.7
     - -
   * - `tile-first-place <tile-first-place.rst>`_
     - 771ea76
     - tile
     - placement
     - -8.8
     - -12.3
     - -
     - -
     - -
     - 27,734
     - 4,972.4
     - 55.3%
   * - tile-place-2
     - fcf6620
     - tile
     - placement
     - -7.5
     - -14.6
     - -
     - -
     - -
     - 26,744
     - 4,922.0
     - 54.7%
   * - `tile-first-route <tile-first-route.rst>`_
     - 088b769
     - tile
     - routed ECO
     - +38.3
     - 0
     - +9.0
     - 0
     - 0
     - 30,392
     - 5,391.7
     - 58.6%
   * - `top-first-groute <top-first-groute.rst>`_
     - 38e074f
     - top
     - global route
     - -754.7
     - -100,140.9
     - -
     - 429,390
     - -
     - 73,019
     - 11,111.6
     - 60.5%
   * - `tile-signoff <tile-signoff.rst>`_
     - 9cbdb84
     - tile
     - sign-off, passed
     - +53.9
     - 0
     - +8.5
     - 0
     - 0
     - 30,397
     - 5,370.4
     - 57.3%
   * - `top-spines-place <top-spines-place.rst>`_
     - fa6e210
     - top
     - global route
     - -126.3
     - -15,095.3
     - -
     - 237,078
     - -
     - 63,056
     - 10,449.8
     - 59.6%
   * - `top-first-pass <top-first-pass.rst>`_
     - ba19056
     - top
     - GDS (routed repair)
     - -317.8
     - -36,312.8
     - +3.5
     - 35,487 edges
     - 228,891
     - 78,342
     - 12,314.2
     - 60.7%
   * - `top-signoff <top-signoff.rst>`_
     - 583f24c
     - top
     - sign-off, failed
     - -301.4
     - -
     - -23.0
     - 12,955 edges
     - 174,996
     - 75,500
     - 12,478
     - 60.8%
   * - `top-second-pass <top-second-pass.rst>`_
     - 9db7969
     - top
     - placement
     - +64.0
     - 0
     - -
     - -
     - -
     - 62,428
     - 10,674.1
     - 59.8%
   * - `top-second-pass <top-second-pass.rst>`_
     - 9db7969
     - top
     - sign-off, failed
     - -69.1
     - -
     - +5.6
     - 8,463 edges
     - 81,628
     - 69,031
     - 11,623.6
     - 60.3%
   * - `top-second-pass <top-second-pass.rst>`_
     - cf5e0ed
     - top
     - sign-off, failed
     - +7.1
     - -
     - -0.3
     - 15,061 edges
     - 60,273
     - 74,279
     - 12,047.1
     - 60.6%
   * - `top-second-pass <top-second-pass.rst>`_
     - f285c35
     - top
     - sign-off, failed
     - +3.7
     - -
     - +6.0
     - 15,061 edges
     - 62,705
     - 75,521
     - 12,146.8
     - 60.6%
   * - `handoff <handoff.rst>`_
     - f72b287
     - tile
     - sign-off, failed
     - +38.8
     - 0
     - +9.0
     - 0
     - 0
     - 30,669
     - 5,403.6
     - 57.7%
   * - `top-third-pass <top-third-pass.rst>`_
     - c2b59f4
     - top
     - routed repair
     - -15.2
     - -56.1
     - +8.8
     - 0 edges
     - 2,954
     - 72,943
     - 11,921.7
     - 60.5%
   * - `release-1.0 <release-1.0.rst>`_
     - e819189
     - tile
     - sign-off, passed
     - +51.8
     - 0
     - +9.0
     - 0
     - 0
     - 30,409
     - 5,351.8
     - 57.1%
   * - `release-1.0 <release-1.0.rst>`_
     - e819189
     - top
     - sign-off, failed
     - -40.9
     - -107.4
     - +9.4
     - 13 edges
     - 11,414
     - 72,813
     - 11,639.5
     - 60.3%
   * - `release-1.1 <release-1.1.rst>`_
     - 7009155
     - top
     - sign-off, failed
     - +16.1
     - 0
     - -1.6
     - 0 edges
     - 1,481
     - 69,799
     - 11,680.6
     - 60.4%
   * - `top-fifth-pass <top-fifth-pass.rst>`_
     - 4035424
     - top
     - routed repair
     - +18.3
     - 0
     - +10.2
     - 0 edges
     - 67
     - 72,463
     - 12,217.1
     - 60.7%
   * - `release-1.2 <release-1.2.rst>`_
     - df61554
     - tile
     - sign-off, passed
     - +51.8
     - 0
     - +9.0
     - 0
     - 0
     - 30,409
     - 5,351.8
     - 57.1%
   * - `release-1.2 <release-1.2.rst>`_
     - df61554
     - top
     - sign-off, open
     - +25.8
     - 0
     - +10.1
     - 0 edges
     - 38
     - 72,463
     - 12,217.1
     - 60.7%
   * - `top-sixth-pass <top-sixth-pass.rst>`_
     - e1b5d91
     - top
     - routed repair
     - +25.5
     - 0
     - +7.1
     - 0 edges
     - 0
     - 70,446
     - 12,147.1
     - 60.6%
   * - `release-1.3 <release-1.3.rst>`_
     - 2635eab
     - tile
     - sign-off, passed
     - +51.8
     - 0
     - +9.0
     - 0
     - 0
     - 30,409
     - 5,351.8
     - 57.1%
   * - `release-1.3 <release-1.3.rst>`_
     - 2635eab
     - top
     - sign-off, open
     - +33.3
     - 0
     - +5.8
     - 0 edges
     - 0
     - 70,484
     - 12,148.8
     - 60.6%
   * - `top-seventh-pass <top-seventh-pass.rst>`_
     - 7701a75
     - top
     - routed repair
     - +25.5
     - 0
     - +7.1
     - 0 edges
     - 0
     - 70,520
     - 12,161.5
     - 60.7%
   * - `release-1.4 <release-1.4.rst>`_
     - 7701a75
     - tile
     - sign-off, passed
     - +51.8
     - 0
     - +9.0
     - 0
     - 0
     - 30,409
     - 5,351.8
     - 57.1%
   * - `release-1.4 <release-1.4.rst>`_
     - 7701a75
     - top
     - sign-off, open
     - +33.3
     - 0
     - +5.8
     - 0 edges
     - 0
     - 70,558
     - 12,163.1
     - 60.7%
   * - `top-eighth-pass <top-eighth-pass.rst>`_
     - 67ab70b
     - top
     - last slew repair
     - +25.5
     - 0
     - +7.1
     - 0 edges
     - 0
     - 70,527
     - 12,164.5
     - 60.7%
   * - `release-1.5 <release-1.5.rst>`_
     - 67ab70b
     - tile
     - sign-off, passed
     - +51.8
     - 0
     - +9.0
     - 0
     - 0
     - 30,409
     - 5,351.8
     - 57.1%
   * - `release-1.5 <release-1.5.rst>`_
     - 67ab70b
     - top
     - sign-off, open
     - +33.3
     - 0
     - +5.8
     - 0 edges
     - 0
     - 70,565
     - 12,166.2
     - 60.7%
   * - `top-eighth-pass <top-eighth-pass.rst>`_
     - f037537
     - top
     - sign-off, failed on levels
     - +33.3
     - 0
     - +5.8
     - 0 edges
     - 0
     - 70,565
     - 12,166.3
     - 60.7%
   * - `top-ninth-pass <top-ninth-pass.rst>`_
     - 5f8151b
     - top
     - global route
     - +1.6
     - 0
     - -14.2
     - 0 edges
     - -
     - 71,186
     - 12,347.2
     - 60.8%
   * - `release-1.6 <release-1.6.rst>`_
     - 4ba7c65
     - tile
     - sign-off, passed
     - +51.8
     - 0
     - +9.0
     - 0
     - 0
     - 30,409
     - 5,351.8
     - 57.1%
   * - `release-1.6 <release-1.6.rst>`_
     - 71d5bbc
     - top
     - sign-off, failed
     - +10.8
     - 0
     - +5.9
     - 0 edges
     - 1
     - 74,668
     - 12,622.2
     - 60.9%
   * - `top-tenth-pass <top-tenth-pass.rst>`_
     - 102bb4d
     - top
     - global route, from synthesis
     - -394.6
     - -2,176.4
     - -69.7
     - 4 edges
     - -
     - 76,538
     - 12,605.8
     - 60.9%
   * - `top-tenth-pass <top-tenth-pass.rst>`_
     - 3e0cd4f
     - top
     - release ECO, clean
     - +37.3
     - 0
     - +6.6
     - -
     - 0
     - 74,636
     - 12,620.7
     - 60.9%
   * - `release-1.7 <release-1.7.rst>`_
     - a700ce0
     - tile
     - sign-off, passed
     - +51.8
     - 0
     - +9.0
     - 0
     - 0
     - 30,409
     - 5,351.8
     - 57.1%
   * - `release-1.7 <release-1.7.rst>`_
     - a700ce0
     - top
     - sign-off, failed (slews)
     - +48.0
     - 0
     - +6.1
     - 0 edges
     - 0
     - 74,674
     - 12,622.3
     - 60.9%
   * - `top-eleventh-pass <top-eleventh-pass.rst>`_
     - c1f22db
     - top
     - ECO, spot
     - +37.4
     - 0
     - +4.5
     - -
     - 0
     - 74,642
     - 12,621.4
     - 60.9%
   * - `release-1.8 <release-1.8.rst>`_
     - efd68e9
     - tile
     - sign-off, passed
     - +51.8
     - 0
     - +9.0
     - 0
     - 0
     - 30,409
     - 5,351.8
     - 57.1%
   * - `release-1.8 <release-1.8.rst>`_
     - efd68e9
     - top
     - sign-off, passed
     - +48.1
     - 0
     - +3.7
     - 0 edges
     - 0
     - 74,680
     - 12,623.0
     - 60.9%
   * - `release-1.9 <release-1.9.rst>`_
     - a8641dc
     - tile
     - sign-off, passed
     - +51.8
     - 0
     - +9.0
     - 0
     - 0
     - 30,409
     - 5,351.8
     - 57.1%
   * - `release-1.9 <release-1.9.rst>`_
     - a8641dc
     - top
     - sign-off, passed
     - +48.1
     - 0
     - +3.7
     - 0 edges
     - 0
     - 74,680
     - 12,623.0
     - 60.9%
