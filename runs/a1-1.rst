a1-1: the derivative's floorplan, judged at global route
=========================================================

Each floorplan of trencher_vr_a1 was taken through placement, the spare stage
and the clock tree, then through the global route of ``make a1-global-route``
(trencher_vr_a1/global_route.tcl: the route stage's global route with its
layer shares and 100 congestion iterations, on the tree stage's database).
Overflow is the router's count of tracks over the adjusted capacity at the end,
with the edges that have no free track at all in brackets. Setup is the worst
slack at ss_100C_1v60 on the global routes with propagated clocks, before the
route stage's repair. Working copy between commits a180e34 and 4864b67, eight
threads. Each run took under two minutes.

Die 2,110.02 x 2,118.88 µm (4,470,879 µm², 65.03% over the L at the floorplan)
throughout, except run 10. The notch is trencher_vr's, 937.48 x 1,074.40 µm.

===== ======================================================== ================ ========= ==========================================
Run   Change against the run before                            Overflow         Setup     Reading of the congestion map and paths
===== ======================================================== ================ ========= ==========================================
1     lines in three columns from the west, 90 µm apart; the   5,385 (683)      n/a       the ring node, warp and frame writer sit
      table centred between banks and lines; density 0.55                                east of the lines, and every wire to them
                                                                                          crosses the 60 µm channel under the notch
2     third line column at the east end: a 380 µm strip under  4,515 (275)      -3.006    the table, centred, splits the logic field
      the notch's corner                                                                  into two strips of 336 µm
3     table under the eastern bank: one open field west of it  558 (0)          -0.405    the skip engine spills into the channels
                                                                                          west of the lines
4     density 0.45                                             9,038 (1,857)    n/a       worse: the logic spreads into the narrow
                                                                                          channels beside the SRAMs
5     density 0.65                                             179 (0)          -0.418    left: the lines' west channel and the
                                                                                          corner under the notch
6     table lower (0.6 of the height below it), soft blockage  spare stage      n/a       f1's cluster search found no free row
      over the lines' west channel                             failed                     near (15.9, 1,617.0) µm; with 120 µm rows,
                                                                                          118 clusters (1,888 cells), dropped
7     as 6, density 0.55                                       3,372 (226)      -6.581    dropped
8     as 6, table halfway again                                spare stage      n/a       no ring node cell in f1's north strip
                                                               failed
9     run 5 with layer shares 0.15, 0.15, 0.05, 0.05           117 (0)          -0.154    the doorway over the second line column
                                                                                          into the strip stays full
10    die 2,078.28 x 2,151.52 µm, lines 120 µm from the west   spare stage      n/a       the ring node left the north strip; with
                                                               failed                     the strip over the core, 110 clusters
11    die of run 9; south channel 52, read channel 90, lines   54 (0)           +0.663    all left at the doorway, x 1,100 to 1,200
      100 µm from the west                                                                µm
12    gap between line columns 70, lines 90 µm from the west   3 (0)            -0.422    single gcells at the second column's
                                                                                          east corners
13-18 the table 90 µm from the notch, shares 0.1 on met1 and   1 to 13 (0)      n/a       single gcells move with each change
      met2, column gap 60, die height 2,134.76 µm
19    column gap 55, lines 75 µm from the west                 1 (0)            -0.147    f1's spare stage took 272 clusters here
20    own spare stage: clusters at f1's lattice points,        1 (0)            +0.097    49 clusters, 784 cells (1.89%)
      legalised with the logic
21    80 µm between the banks, 56.4 µm beside them             3 (0)            +0.115    scattered single gcells
22    shares of the base, 0.2, 0.2, 0.1, 0.1                   2 (0)            +0.144    all with free tracks
23    south channel 55 µm, so that the odd row's channel stays 1 (0)            +0.102    one gcell over the adjusted capacity with
      over 52 µm once the SRAM tops snap to their grid                                    free tracks (the final floorplan)
===== ======================================================== ================ ========= ==========================================

Runs 9 to 21 gave the global route lower layer shares than the base's (0.15 or
0.1 on met1 and met2, 0.05 on met3 and met4); from run 22 on, and in the route
stage, the base's shares stand.

The final floorplan: the voxel banks side by side under the north strip (MX,
write faces north, 56.4 µm to the core edge and the notch, 80 µm between), the
classification table under the eastern bank (R0, 113.1 µm above and below),
the six line SRAMs in two rows of three (even MX, odd R0) with a read channel
of 85.5 µm, a south channel of 54.7 µm and 88.4 µm to the notch, the first two
columns 75 µm from the west edge and 55 µm apart, the third 90 µm from the east
edge. The strip between the second and third columns, 465.1 µm wide, lies under
the notch's corner and holds the warp, the frame writer and the ring node, with
the m_axi pins centred under it.

At the floorplan's placement (ss, ideal clocks, 5% OCV and 0.4 ns uncertainty,
scan netlist with its clock gates): setup +0.559 ns in func and +3.727 ns in
shift, hold +0.311 ns. The route stage's first global route ends 1 track over
the adjusted capacity on one gcell edge, which has free tracks, and the
detailed route ends with 0 violations.

Pictures: the first floorplan's congestion (run 1),
runs/a1-1-first-congestion.png; the final floorplan's
(run 23, the route stage's first global route), runs/a1-1-congestion.png;
the routed layout of the final floorplan, runs/a1-1.png.

Decided: the final floorplan above, the base's layer shares, PLACE_DENSITY
0.65 and the derivative's own spare stage.
