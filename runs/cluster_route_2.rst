One route of the cluster to the end, then swaps in place
=======================================================

The cluster was built from its global route on the kept clock balance (the
top's own registers matched to the tiles at the slow corner plus 16 ps, run
``cluster_balance_1``) with the tile of ``tile_eco_3``. Commit 98ab2df made
the flow route once: the repair stage on the routed cluster routed it twice
(1 h 45 min capped, then 3 h 12 min from the guides in ``cluster_eco_2``),
and its repair did not hold on the second route, which lays every wire
anew. It is now off by default (``CLUSTER_ECO ?= 0``).

.. image:: cluster_route_2.png

Global route
------------

Slew and load are repaired to 20% under their limits at global route,
before and after the hold buffers::

   [INFO RSZ-0034] Found 26 slew violations.
   [INFO RSZ-0038] Inserted 23 buffers in 17 nets.
   [INFO RSZ-0032] Inserted 606 hold buffers.
   slow setup WNS 28.5 ps, hold WNS 2.7 ps
   fast setup WNS 263.5 ps, hold WNS 3.6 ps

At no margin the same stage had found 8 slew misses and left slow hold at
-1.9 ps. The top has 26,320 cells of its own (locked limit 28,000).

Detailed route
--------------

Twelve threads, to the end, from the global route's guides::

   [INFO DRT-0199]   Number of violations = 11773.
   [INFO DRT-0199]   Number of violations = 1173.
   [INFO DRT-0199]   Number of violations = 880.
   [INFO DRT-0199]   Number of violations = 27.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 4.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 21:57:16, elapsed time = 02:11:02, memory = 11284.55 (MB), peak = 14274.53 (MB)
   route: slow setup WNS 110.5 ps, hold WNS -12.8 ps
   route: fast setup WNS 270.9 ps, hold WNS -21.2 ps

The route took 2 h 11 min, against 1 h 45 min for the two capped passes
and 3 h 12 min for the route from the guides of the old flow.

The hold misses are tile outputs into the registers of slices 6 and 7,
with nothing between the tile pin and the register's D pin::

   165.9  165.9   clock network delay (propagated)
   201.1  367.0 v u_tile[7]/ll_link_up[1] (brezice_tile)
     0.8  367.9 v u_slice[7].held_link_up[1]_reg/D (SDFHx1_ASAP7_75t_L)
   378.4  378.4   clock network delay (propagated)
          -21.2   slack (VIOLATED)

The same path on the global route's estimate (``5_1_grt.odb`` routed
again globally in a session of its own, flow constraints)::

   200.1  200.1   clock network delay (propagated)
   202.2  402.4 v u_tile[7]/ll_link_up[1] (brezice_tile)
   381.0  381.0   clock network delay (propagated)
           11.9   slack (MET)

The slice register's clock stayed within 2.6 ps, and the clock at tile 7's
``pclk`` pin came 34.2 ps earlier on the extracted route than on the
estimate (165.9 against 200.1 ps at FF). The estimate of the trunk to the
tiles, taken on M6 for every clock wire, is pessimistic for the trunk, so
the balance that matched the top's registers to the tiles on it left the
top late. The same error shows as skew across the cluster below.

Swaps in place
--------------

``flow/cluster/5_4_swap.tcl`` turned the scan enable tree to SLVT and
swapped cells on hold paths one flavour slower where setup allowed. Its
first run stopped on a ``dont_touch`` trunk buffer on a hold path
(``ODB-0368``); the hold swap now skips such cells::

   eco: 47 of 99 cells to SL
   eco: 13 cells on hold paths swapped one flavour slower
   eco: 60 cells swapped in place
   after: slow setup WNS 113.3 ps, hold WNS -12.8 ps
   after: fast setup WNS 270.9 ps, hold WNS -21.2 ps

No swap reaches the tile-to-slice misses, since no cell of the top lies on
them. The stage, the finish and the GDS were run directly with the
environment that ``make`` gives them, because the fix to the hold swap
changes the repair procedures that the tile's stages also read, and
``make`` would have rebuilt the tile's repair stage first.

Timing on the final files
-------------------------

Each mode's sign-off constraints on the final database and parasitics, in
the flow's own timing (no derates beyond the SDC's)::

   judge func slow: setup WNS 113.3 ps, hold WNS -11.5 ps
   judge func fast: setup WNS 270.1 ps, hold WNS -20.4 ps
   judge shift fast: setup WNS 1119.1 ps, hold WNS 0.2 ps
   judge capture slow: setup WNS 190.9 ps, hold WNS 3.1 ps
   judge capture fast: setup WNS 597.9 ps, hold WNS 0.2 ps

Slew: six scan enable pins of ``u_slice[4]``'s ``access_rdata`` registers
read 320.4 to 324.4 ps against 320 ps after the SLVT swap (eleven pins,
327.6 ps, before it). Their driver is already SLVT, so only a buffer, and
with it new wires, can mend them.

Flat timing
-----------

``scripts/flat_timing.tcl`` on both levels' final netlists and parasitics,
every mode, both corners::

   FIGURE flat_setup_wns_func_ps -344.3
   FIGURE flat_pclk_insertion_ps 564.6
   FIGURE flat_pclk_skew_ps 127.3
   FIGURE flat_hold_wns_func_ps -24.6
   FIGURE flat_hold_wns_shift_ps -5.0
   FIGURE flat_hold_wns_capture_ps -5.0
   FIGURE flat_setup_wns_shift_ps 935.8
   FIGURE flat_setup_wns_capture_ps 209.8

Each tile's own tree reads 278.9 to 284.5 ps of insertion and 66.0 to 66.4 ps
of skew. The skew pair is the top's ``g_group[1]`` mux (564.6 ps late)
against tile 6 (431.7 ps early), 127.3 ps against 148.3 ps in
``cluster_eco_2``. The func hold misses are the tile-to-slice paths above
(tile 7's LTSSM and arbiter registers into slice 7). The shift and capture
miss is ``scan_in[13]`` into the AHB slave's first scan flop.

The func setup miss is new. It is the idle scan hop from the top's lockup
latch ``scan_lockup_10`` into tile 0's ``scan_in[10]``, timed over its three
cycles::

   1   114.9   22.8   66.6 1828.4 v wire10686/Y (BUFx24_ASAP7_75t_R)
             3378.4 1119.3 2947.7 v u_tile[0]/port_buffer_3/A (BUFx4_ASAP7_75t_R)

The last buffer of the hop stands 450 um east of the tile pin, and the
router laid that wire on M2 (``net10679``, 450.6 um of M2, one segment of
13.4 kohm in the parasitics). All sixteen hops into tile 0 carry such
wires, 295 to 485 um on M2 or M4, and reach the tile pins with 1.5 to 3.5 ns
of slew. Neither the repair nor sign-off's electrical check saw them,
because the tile's Liberty views give their input pins no slew limit and
the constraints set none on the design. With ``set_max_transition 320``
on the design the same files show 30 pins over: the 16 scan inputs of tile
0, the 8 tiles' ``test_mode`` pins and the six slice pins above.

Incremental route of hold buffers, stopped
------------------------------------------

As a trial beside CI, on a copy of the swapped database: ``repair_timing
-hold -hold_margin 5`` on the route's parasitics, legalization with the
other cells locked, and a detailed route in which only the touched nets had
lost their wires::

   [INFO RSZ-0046] Found 50 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 24 hold buffers.
   eco: legalization moved 1 cells by more than 5 um, farthest 5.1 um
   eco: 51 cells added, resized or moved, 100 nets touched
       Completing 30% with 434 violations.
       Completing 60% with 476 violations.

Unlike the tile's trials, the count did not blow up, but the router walked
the whole cluster at about 10% in ten minutes on four threads, so its first
pass would have needed about 100 minutes. It was stopped at 60% to land
this work. A first trial with ``repair_design`` after the hold repair
stopped on ``RSZ-0074`` (no global route for a new net).

Not done: a repair of any of these misses, since each needs new cells and
another route.
