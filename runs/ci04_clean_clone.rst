ci04: CI on a clean clone with the four-state reset checks
==========================================================

``.ci/run`` ran on a clean clone of commit de7f60e with an empty HOME and
only PATH in the environment (no FLOW_HOME or PDK_ROOT), alone on the
machine. It passed (exit 0) in 877 s, 14.6 minutes. The commits after it
change documents and records only.

================================================ ==============================
step                                             result
================================================ ==============================
tool presence (``tools/check_installed.sh``)     pass
model unit tests                                 pass
four-state reset, design's clock gate model      XCHECK PASS
four-state reset, strict clock gate model        XCHECK-STRICT PASS
bank fault planted (``make xcheck-fault``)       XCHECK-FAULT PASS (the strict
                                                 run fails on it)
top: lock, design, bench, coverage, mutants      PARTIAL, all run pass; mutants
                                                 866 s, survivor 110 noted
tile: lock, design, bench, coverage, mutants     PARTIAL, all run pass
tile through placement, floorplan check,         pass
equivalence
early sign-off at both levels                    PARTIAL, all run pass
top floorplan on the placed tile's abstract      pass
================================================ ==============================
