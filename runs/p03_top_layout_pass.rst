p03: the routed top passes timing, layout, decks and logic
==========================================================

The misses of p02 were fixed at their causes (commit f5bf28f):

* ``ahb_htrans[0]`` is listed as read by nothing, with its reason: the
  slave takes a transfer on HTRANS[1] alone.
* The crossings are listed: the request and acknowledge flags of the commit
  and snapshot handshakes (synchronizers), the core reset into
  ``reset_sync`` and into the fabric's view of it (reset), and the staging
  set, frozen configuration, commit select, snapshot address and snapshot
  word (qualified by the handshakes).
* The shift SDC cuts only the hold of ``core_rst_n`` into the synchronizer
  stages, whose release the stages absorb and which shift bypasses.
* The scan enable of the replicated ``adc`` copies beside tile 6 is
  buffered, so no pin is over the slew limit.
* The exception without a comment got its reason.

``signoff run signoff/blackthorn.toml --only timing,layout,decks,logic``
passed every check it ran (SIGNOFF PARTIAL, nothing failed)::

    figures: setup_slack_func_SS_ns=0.023843 hold_slack_func_FF_ns=0.009372
             ir_drop_pct=2.035 clock_skew_ns=0.030998 port_skew_ns=0.0177
             clock_slew_ps=42.9 die 378.54 x 189.27 um

The top's own cells are 30.5% SLVT (limit 35%). The tree reaches the tile
pins at 259 to 279 ps and the tile flops at 409 to 431 ps, against 408 to
439 ps for the top's registers. Flat timing across the hierarchy passes at
SS and FF (tile input hold at FF 49.6 ps or more), and the stages lie
within 17.1 ps of one another (adc 23.3, ffe_a 27.0, ffe_b 21.9, mix 27.5,
slice 39.0 ps; fec_ outputs 50.8 ps).

IR drop rose from 1.35% to 2.03% of the supply (limit 2.5%) with the
workload's power, which went from 35 to 96 mW when the bench's workload
run took on the full-scale coefficient sets of the mutant checks.
