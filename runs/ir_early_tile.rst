Early static IR drop of the tile
================================

The tile's grid was checked against its share of the static IR limit before
placement, as design review finding R9 asks. The share is 0.4% at the
workload's power (Brezice-LTSSM plan, section Static IR drop), 2.5 mV at
0.63 V. The run used ``flow/tile/ir_early.tcl`` on the floorplanned tile
``build/brezice_tile/2_3_pdn.odb``::

   DESIGN_DIR=build/brezice_tile REPORT_DIR=build/checks/ir_early \
     openroad -no_init -no_splash -threads 4 -exit flow/tile/ir_early.tcl

The grid is the flow's: M1 and M2 rails on every row, M5 and M6 straps at a
5.4 um pitch, and V2 to V4 stacks at each crossing of a rail with an M5 strap.
The M6 straps are the tile's supply pins, and ``analyze_power_grid`` feeds
each net along them.

What was estimated
------------------

There is no placed tile with workload activity yet, so the power is not from
a power report. It is the design review's 1.6 W/mm\ :sup:`2` over the core
(10,316 um\ :sup:`2`), 16.5 mW. Each cell takes a share of it in proportion
to its area, and taps and fill take none. At the floorplan only the clock
muxes and taps are placed, so the script lays the other cells end to end
along the rows, stretched to fill the core, for this run only. The current
map is therefore uniform. The supply is the slow corner's 0.63 V, and the
layer and via resistances are the kit's RC table, the same as the flow's.

Result
------

The drop is 1.02 mV on VDD and 0.93 mV on VSS, 0.16% and 0.15% of 0.63 V,
against 0.4%. The split between tile and cluster holds at this stage.

::

   ########## IR report #################
   Net              : VDD
   Corner           : default
   Total power      : 1.65e-02 W
   Supply voltage   : 6.30e-01 V
   Worstcase voltage: 6.29e-01 V
   Average voltage  : 6.30e-01 V
   Average IR drop  : 3.88e-04 V
   Worstcase IR drop: 1.02e-03 V
   Percentage drop  : 0.16 %
   ######################################
   ir_early: VDD worst drop 1.02 mV, 0.16% of 0.63 V
   ir_early: VSS worst drop 0.93 mV, 0.15% of 0.63 V
   ir_early: worst 1.02 mV, 0.16% against 0.4%

First run and its fix
---------------------

The first run read 4.60% on VDD (29.0 mV worst, 5.9 mV average), where a
hand estimate of the same grid gives about 1 mV. Its spice netlist showed a
current of 31 uA into an ``INVx1`` of a clock mux, whose area share is
0.23 uA. ``analyze_power_grid`` adds each cell's own liberty power to the
power set by ``set_pdnsim_inst_power``, and with liberty loaded and no clock
defined that power came to 211 mW at the default activity (``report_power``
on the same database). The script now reads no liberty and sets the kit's
resistances on the technology layers directly. The layer resistances printed
by PSM are the same in both runs (M1 1.2675 ohm per square, V1 17.2 ohm per
cut).

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - run
     - power
     - VDD worst
     - VSS worst
     - result
   * - first synthesis, liberty read (first run)
     - 16.4 mW and 211 mW
     - 29.0 mV, 4.60%
     - not run
     - invalid
   * - first synthesis, no liberty
     - 16.4 mW
     - 1.34 mV, 0.21%
     - 0.80 mV, 0.13%
     - pass
   * - second synthesis, no liberty
     - 16.5 mW
     - 1.02 mV, 0.16%
     - 0.93 mV, 0.15%
     - pass
   * - placed tile (``3_place.odb``), placed cells as they are
     - 16.4 mW
     - 1.17 mV, 0.19%
     - 1.03 mV, 0.16%
     - pass
   * - bad input: three of every four M5 straps removed
     - 16.4 mW
     - 8.42 mV, 1.34%
     - 6.25 mV, 0.99%
     - fails, as it must

The bad input is written by ``tests/cases/ir_sparse_straps.tcl`` from the
floorplan database and given to the script as ``IR_DB``. It leaves one M5
strap in four and the stacks under them, and the script then exits with 1.

Not checked
-----------

* The power is the review's density, not the workload's. Once the placed tile
  has a power report at the workload's activity, the run is repeated with
  ``WORKLOAD_MW`` set to it. Static drop scales with it linearly, so the
  grid stays within 0.4% up to about twice the estimate.
* The map is uniform. The lane columns hold 62% of the cells in 60% of the
  height and run denser than the mean, which the placed run shows only in
  part, since repair and the clock tree are still to come.
* Each M6 strap is fed along its whole length. At the cluster the M7 straps
  feed it only where they cross, and the drop along M6 between them is not
  counted here. It belongs with the cluster's share until the cluster grid is
  drawn.
* Sign-off's IR check on the routed tile, with the workload's power and the
  kit's own resistances, is the judge. This run only confirms the split.
