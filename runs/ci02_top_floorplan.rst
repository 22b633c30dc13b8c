ci02: the top's floorplan in CI
===============================

CI now builds the top from synthesis to its pins and holds that floorplan
to its targets, beside the tile's placed design. The top is built against an
abstract and a slow timing model written from the placed tile
(``flow/eq_tile/placed_views.tcl``), with clocks ideal and wires estimated
from the placement. These views go to ``build/ci/eq_tile`` and the top's
stages to ``build/ci/blackthorn``. The make call sets ``TOP_DIR`` and
``TOP_TILE_VIEWS``, so the flow's ``TILE_LEF`` and ``TILE_LIB`` name the CI
copies, and a full build never reads them in place of ``build/eq_tile/views``.
The abstract has the routed one's outline (49.194 x 49.410 um) and as many
shapes on each layer.

``scripts/check_top_floorplan_ci.tcl`` checks the pins stage. It first
reads the record that the views script leaves beside the abstract and fails
unless the abstract was written from ``3_place.odb``. On the clean clone of
0070b10 it passed::

    check: abstract         pass  build/ci/eq_tile/eq_tile.lef, 49.194 x 49.410 um, written from the placed tile build/eq_tile/3_place.odb
    check: outline          pass  378.540 x 189.270 um, 2.0000:1
    check: tiles            pass  16 tiles R0 and fixed on the site plan
    check: channels         pass  columns 11.952/11.958/11.958/11.958/11.958/11.958/11.634, rows 10.224/10.254/10.254/10.308 um (limit 12.0)
    check: keepout          pass  empty, placement and 20 layers blocked over 0.0 139.27 50.0 189.27
    check: pin_sides        pass  862 pins: samples and clock west, decisions east, the rest south
    check: layers           pass  signals to M7, supply mesh on M8 and M9, supply pins on M1, M2, M6, M8, M9, tile on M1, M2, M3, M4, M5
    check: the floorplan passes on the placed tile's abstract

CI also runs the tile's coverage check now. The presence check of the
flow's tools moved into ``tools/check_installed.sh``, which ``.ci/run``
calls. With the tools taken off the PATH, ``.ci/run`` stopped
there with exit 1 before ``make ci``.

Times
-----

``.ci/run`` ran on a clean clone with an empty HOME and neither FLOW_HOME
nor PDK_ROOT set. It passed (exit 0) in 22 min 55 s. The load average on
the 15 cores was 26 to 31 during the run.

=============================================== ===========
step                                            time
=============================================== ===========
tile synthesis to placement, check, equivalence 22 s
tile early sign-off                             32 s
tile clock tree to views, read by the top       49 s
top synthesis on the routed tile's model        54 s
top early sign-off                              2 min 8 s
placed tile's abstract and model                2 s
top synthesis on the placed tile's model        26 s
top floorplan, scan swap, power grid, pins      13 s
floorplan check                                 under 1 s
tile function checks (coverage 577 s)           15 min 28 s
top function checks (mutants 1366 s)            22 min 46 s
=============================================== ===========

The layout branch ended 5 min 27 s into the run, so the top's floorplan
(41 s) is not on the critical path. The top's mutants are.

========================== ================== ==================
                           ci01 (10ecfa3)     ci02 (0070b10)
========================== ================== ==================
tile function checks       lock, design,      lock, design,
                           bench, mutants     bench, coverage,
                                              mutants
top's floorplan            not run            passes
whole run                  about 18 min       22 min 55 s
========================== ================== ==================

Bad inputs
----------

The check ran on changed copies of the pins stage. Turning
tile 5 to MX failed the tiles item, and moving tile 10 north by 40 um into
the keep-out failed three items::

    check: tiles            FAIL  off their sites or turned: u_tile_5 MX, row 1
    Error: check_top_floorplan_ci.tcl, 268 check: failed tiles

    check: tiles            FAIL  off their sites or turned: row 1
    check: channels         FAIL  columns 11.952/11.958/11.958/11.958/11.958/11.958/11.634, rows 10.224/50.254/-29.746/10.308 um (limit 12.0)
    check: keepout          FAIL  1 objects inside, such as u_tile_10
    Error: check_top_floorplan_ci.tcl, 268 check: failed tiles, channels, keepout

Pointed at the routed tile's views, the check failed on the abstract::

    check: abstract         FAIL  build/eq_tile/views/eq_tile.lef, 49.194 x 49.410 um, not written from a placed tile

Open points
-----------

CI still routes the tile. The top's synthesis in the early checks and the
top's early sign-off read ``build/eq_tile/views``, so make builds the tile
from its clock tree to its views (49 s). ci01 listed the tile flow through
placement only.

The check at the pins stage leaves out the tap reach, channel use and strip
use. No standard cell is placed yet, so these stay with the floorplan check
after replication in the full build. The top's supply pins lie on M1, M2,
M6 and M8 as well as on M9. The check requires M9 and prints the others.

The timing model of the placed tile is not compared with the routed one,
and it serves only the CI top. ci01's commit was not run again under the
same load, so the share of the run's growth that comes from the tile's
coverage check and the share that comes from the load were not measured.
