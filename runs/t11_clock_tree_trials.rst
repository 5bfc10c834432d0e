Clock tree trials for release 1.1
=================================

Release 1.0 balances its clock tree with BUFx2 stages at the inputs of early leaves. Every stage is
a two-pin trunk net a few sites long, and the trunk rule (Kudus-DDP specification, Clocks) is still
missed by 28,710 shapes on the release database. These trials build the tree planned for release
1.1 (specification, Clock tree for release 1.1) up to the end of the tree stage and judge it there,
before any flow change. The flow itself still builds the 1.0 tree.

The scripts were in flow/trials/clock_tree (not part of the flow). Since commit dbbf788,
leaf_level.tcl, trunk_tree.tcl and tree_sizing.tcl are the flow's (flow/clock), the trial hooks
are gone, and run_trial.sh runs the flow's own tree stage with KUDUS_STOP_AFTER_TREE=1 and the make
variables that it is given. Trials t11 to t17 ran the scripts as described here:

- leaf_level.tcl: a leaf driver for every register and macro clock pin before any trunk is built.
  Clock gates are cloned per placement cluster (at most 30 registers within 30 um, parts under 8
  registers merged into their nearest neighbour) and swapped to ICGx4 SLVT, free and reg_clk
  registers get a BUFx12 SLVT per cluster, and each macro clock pin a BUFx12 beside it. Every leaf
  net is left out of the tree builder.
- trunk_tree.tcl: a binary trunk of equal depth. The leaf driver inputs are halved along the wider
  side KUDUS_TRUNK_DEPTH times, each part gets a cluster buffer at its centroid, and each pair is
  joined by a buffer at the midpoint of the pair. The divider gate is swapped to ICGx5 SLVT, drives
  a trunk of its own over its leaves, and hangs from the port's net.
- tree_sizing.tcl: each leaf driver tries every drive strength of its ladder, one a round, and
  keeps the one whose own stage delay best makes up its error at SS and FF (FF weighed 1.6 times).
- pre_cts.tcl and post_cts.tcl: the trial hooks. They stop after the tree and write
  4_tree_only.odb, ahead of the scan reorder and the repair.
- run_trial.sh, probe.tcl and summarize.py: one trial on a copy of a placed database, then the
  arrival at every leaf driver and its registers at each corner.

Every trial took run c14's placed database (a rebuild of release commit b59c4a2 at 12 threads, the
same flow as run c13) and the tree builder settings of the flow except a cluster size of 12 within
25 um. Trial t11 lets the tree builder make the trunk over the leaf drivers, t12 uses the binary
trunk of depth 5 (register clock depth 3), and t13 is t12 with the sizing. Run c14's own tree stage
is the 1.0 reference. Skew and insertion are from the clock tree check (tests/signoff/clock_tree.tcl,
one corner a session, placement parasitics), trunk figures from `make trunk-census`.

.. list-table::
   :header-rows: 1

   * - figure
     - c14 (1.0 tree)
     - t11
     - t12
     - t13
   * - trunk nets
     - 5,582
     - 104
     - 83
     - not read
   * - trunk pins
     - 12,631
     - 862
     - 820
     - not read
   * - median distance to the nearest trunk pin of another net
     - 0.072 um
     - 1.29 um
     - 1.78 um
     - not read
   * - pin windows overlapping another trunk net's window
     - 11,891
     - 54
     - 28
     - not read
   * - clock cells (gates, leaf buffers, tree buffers, macro buffers)
     - 243, 1,458, 342, 11, and 4,994 balance stages
     - 462, 183, 101, 11
     - 462, 183, 81, 11
     - as t12
   * - core_clk skew, SS / FF
     - 37.7 / 18.1 ps
     - 87.2 / 58.3 ps
     - 74.2 / 63.8 ps
     - 78.6 / 83.9 ps
   * - core_clk insertion at SS
     - 344.7 ps
     - 291.4 ps
     - 330.9 ps
     - 341.7 ps
   * - reg_clk mean against core_clk mean, SS / FF
     - not read
     - -15.8 / -10.2 ps
     - -8.5 / +0.2 ps
     - not read
   * - core and reg_clk pairs, worst skew SS / FF
     - 21.8 / 10.8 ps
     - 50.9 / 41.8 ps
     - 54.1 / 44.6 ps
     - not read

What the trials show:

- The leaf level alone takes the trunk from 5,582 nets and 12,631 pins to about a hundred nets and
  850 pins, and trunk pins of different nets now stand well apart (median 1.3 to 1.8 um against
  0.072 um). Only 28 pin windows of t12 touch another trunk net's window.
- The tree builder's own trunk (t11) spreads the leaf driver inputs over 64 ps at SS (210.9 to
  275.1 ps, path depth 3 to 4 buffers). Its lowest H-tree level is eight buffers whose nets span 99
  to 143 um (half perimeter) with 7 to 15 cluster buffers each, and they alone spread the cluster
  inputs over 208 to 234 ps. That spread is wire, which does not scale between the corners.
- The binary trunk (t12) puts 553 of the 656 leaf driver inputs within 15 ps of the earliest at SS.
  The rest sit near the task bank macros and reach 49 ps later; their cause has not been traced.
  Each leaf driver's own stage then varies from 25 to 63 ps at SS with its load, so t12 still
  misses the 40 ps working target. Its insertion is 331 ps against the 325 ps target, with two
  buffers of the tree builder and a net repair buffer above the trunk.
- The sizing (t13) makes it worse. Larger clock gates (ICGx6p67DC has 5.9 fF on CLK against 2.2 fF)
  load their cluster net and delay their neighbours, so the tails widen at both corners.
- Trial t14 is t12 with clusters cut to a 25 um span (several cluster buffers under one branch
  buffer where a part is wider, KUDUS_TRUNK_SPAN) and the tree builder's two root buffers left out
  (KUDUS_TRUNK_SKIP_ROOT, the builder then finds no net to build and warns CTS-0083). Insertion at
  SS falls to 309.2 ps, 14 ps of it from the root buffers (t15, the same without leaving them out),
  but the leaf driver inputs spread over 290 to 361 ps at SS and skew reads 87.9 ps (SS) and
  75.1 ps (FF), worse than t12. The wider branch nets that now carry several cluster buffers were
  not examined.
- Trials t16 and t17 cut the leaf level finer (at most 16 registers a leaf driver, within 30 and
  20 um) and leave the builder's root buffers out; t17 also takes the binary trunk to depth 6. The
  finer leaves even out the leaf stages (24 to 44 ps at SS in t17, against 25 to 63 ps in t12).
  t17 is the best tree so far: core_clk skew 53.3 ps (SS) and 43.6 ps (FF), insertion 296.6 ps at
  SS, pairs of the two clocks 57.3 and 42.6 ps. It still misses the 40 ps target, its leaf driver
  inputs spread over 312 to 348 ps at SS, and reg_clk's mean lies 26.0 ps (SS) and 14.0 ps (FF)
  before core_clk's, outside the 20 ps target at SS. It has 144 trunk nets and 1,436 trunk pins
  (1,150 leaf drivers), with 55 pin windows touching another trunk net's. t16 (depth 5, 30 um)
  reads 65.0 and 61.0 ps.
- reg_clk follows core_clk closely in t12 (-8.5 ps at SS, +0.2 ps at FF) with the divider gate on
  the port's net.

None of the trials meets the working targets, so none was routed and the flow is unchanged. The
next steps are the tail near the task bank macros, leaf stages made equal by the leaf level itself
(equal register counts per leaf driver where a gate allows, and sizes chosen without loading the
cluster net), and one buffer less above the trunk. Hold repair, global routing and the trunk census
on a routed database of the new tree have not been run.

Trials t18 to t27: threshold ladders and the register clock's depth
--------------------------------------------------------------------

These trials keep t17's tree (leaves of at most 16 registers within 20 um, binary trunk of depth 6,
the builder's root buffers left out) and add the equal stage delay of the specification: the
cluster buffers, then the leaf drivers, try the cells of a ladder and keep the one whose own delay
best makes up their error at SS and FF together (flow/clock/tree_sizing.tcl). The ladders are
threshold ladders (the same drive in SLVT and LVT), which keep the input capacitance that t13's
drive ladders changed. The trial hooks of t11 to t17 were then folded into the flow's tree stage;
t25's settings are the flow's (flow/config.mk). Figures from the clock tree check at each corner
on placement parasitics (KUDUS_TREE_TARGETS=1 from t25 on, which also prints the mean arrivals);
means for t19 to t24 are computed from the probe's leaf files.

.. list-table::
   :header-rows: 1

   * - trial
     - change against t17
     - core_clk skew SS / FF
     - insertion SS
     - reg_clk mean against core_clk, SS / FF
     - pairs of the two clocks, SS / FF
   * - t17
     - none (repeated as t17r: same figures)
     - 53.3 / 43.6 ps
     - 296.6 ps
     - -26.0 / -14.0 ps
     - 57.3 / 42.6 ps
   * - t19
     - SLVT or LVT for cluster buffers and leaf drivers, a BUFx16f for late leaf buffers; targets
       at the 0.9 quantile
     - 37.8 / 37.2 ps
     - 292.9 ps
     - -28.4 / -15.1 ps
     - 51.6 / 42.8 ps
   * - t18
     - t19 with weaker drives (BUFx12f, ICGx3, ICGx2 in LVT) in the ladders
     - 36.7 / 37.7 ps (leaf files)
     - not read
     - not read
     - not read
   * - t21
     - leaf drivers only
     - 46.3 / 41.2 ps (leaf files)
     - not read
     - -28.5 / -15.1 ps
     - not read
   * - t22
     - t19 with the divider gate one level down the core trunk
     - 43.9 / 42.9 ps
     - 289.8 ps
     - +9.4 / +19.0 ps
     - 41.7 / 43.7 ps
   * - t25
     - t19 with a register clock trunk of depth 4 (3 before)
     - 37.8 / 37.2 ps
     - 292.8 ps
     - -12.0 / -3.3 ps
     - 35.8 / 31.7 ps
   * - t26
     - t25 with clusters cut to a 45 um span
     - 37.6 / 37.1 ps
     - 292.7 ps
     - -11.9 / -3.1 ps
     - 35.6 / 31.6 ps
   * - t27
     - t25 with a faster clock gate (ICGx5 SLVT) in the ladder and the leaf target at the 0.85
       quantile
     - 39.7 / 38.6 ps
     - 294.7 ps
     - -11.1 / -3.0 ps
     - 37.6 / 33.1 ps

t20, t23 and t24 (other quantiles and ladders) read no better than their neighbours and are not
listed. What the trials show:

- Threshold ladders take the skew under the 40 ps target at both corners (t19: 37.8 and 37.2 ps),
  where t13's drive ladders made it worse. Sizing the cluster buffers as well as the leaf drivers
  matters: the leaf drivers alone (t21) leave 46.3 ps at SS.
- The register clock's mean arrival is set by structure: one more level in its own trunk (t25)
  takes it from 28 to 12 ps before core_clk's at SS, while hanging the divider gate one level down
  the core trunk (t22) overshoots to 19 ps after it at FF.
- t25 meets every working target at both corners, and the check with the targets fails on t17's
  database ("core_clk skew 53.3 ps exceeds 40 ps", "reg_clk's mean arrival lies -26.0 ps from
  core_clk's at slow"), so the stop check is seen to fail on a tree that misses them.
