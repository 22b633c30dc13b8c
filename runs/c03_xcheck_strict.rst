c03: the four-state reset check with a strict clock gate
========================================================

Commit 4041be8. The four-state reset check (``make xcheck``) passed with the
threshold bank's reset load removed (``tests/faults/bank_reset_load.patch``):
the design's model of the clock gate, ``rtl/ICGx1_ASAP7_75t_R.sv``, gives
the gated clock ``CLK & enable_held``, which rises from 0 to X while the held
enable is unknown, and the simulator loads the registers behind it on that
edge. The bank took the reset set on such an edge, although the faulted
enable is a known 0 throughout the reset.

An unknown enable at power-up may open the gate or not. The check now runs
the reset bench a second time with ``tests/xcheck/ICGx1_ASAP7_75t_R_strict.sv``,
which passes an edge only while the held enable is a known 1. A register
behind a gate then becomes known only on an edge whose enable is known.
``make xcheck-fault`` copies the RTL, applies the bank patch and passes only
when the first run passes and the strict run fails.

Results, each on the RTL of this commit::

    XCHECK PASS: blackthorn_xcheck_tb printed 'XCHECK PASS' (26 files)
    XCHECK-STRICT PASS: blackthorn_xcheck_tb printed 'XCHECK PASS' (26 files)
    XCHECK-FAULT PASS: the strict reset check fails on a threshold bank without its reset load

and on the faulted copy::

    XCHECK PASS: blackthorn_xcheck_tb printed 'XCHECK PASS' (26 files)
    ERROR: .../tests/xcheck/blackthorn_xcheck_tb.sv:93: decisions unknown after reset: xxxxxxxxxxxxxxxxxxxxxxxx
    XCHECK-STRICT FAIL: the simulator exited 1

The three runs take under two seconds with an empty HOME, so ``make ci``
now runs them first.

Neither model takes a gate that opens on some unknown edges and not on
others; a register that needs such a mixture to stay unknown is not seen.
