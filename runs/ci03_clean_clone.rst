ci03: CI on a clean clone of the release candidate
==================================================

``.ci/run`` ran on a clean clone of commit 8626702 with an empty HOME and
no FLOW_HOME or PDK_ROOT, beside the release build's synthesis and layout
(load average up to about 8 on 15 cores). It passed (exit 0) in 1,056 s,
17.6 minutes.

================================================ ==============================
step                                             result
================================================ ==============================
tool presence (``tools/check_installed.sh``)     pass
model unit tests                                 pass
top: lock, design, bench, coverage, mutants      PARTIAL, all run pass; the
                                                 mutants end the run at 1,047 s
tile: lock, design, bench, coverage, mutants     PARTIAL, all run pass (bench
                                                 586 s, mostly the build of the
                                                 tile's own testbench)
tile through placement, floorplan check,         pass
equivalence
early sign-off at both levels                    PARTIAL, all run pass
top floorplan on the placed tile's abstract      pass
================================================ ==============================

The lock check reads N/A in a clone without the locked originals beside it.
The 22.9 minutes of ci02 were measured at a load average of 25 to 31.
