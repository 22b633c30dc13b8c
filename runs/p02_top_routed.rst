p02: the routed top, first sign-off of timing, layout, decks and logic
======================================================================

The top was routed with the tile's routed views (database of 02:38). The
tiles stand on the top's M4 and M5 track pitches so that their pins lie on
the router's tracks, which moved the die to 378.54 x 189.27 um. The tree
was built against the tiles' insertion delay: tile clock pins at 256 to
276 ps, tile flops at 406 to 428 ps and the top's registers at 405 to
439 ps at SS.

``signoff run signoff/blackthorn.toml --only timing,layout,decks,logic``::

    PASS  placement, grid, routing, drc, lvs, macros, power, ir, clocks, sdc, constrained
    PASS  equiv, rtl, size
    FAIL  structure    ahb_htrans[0] unread, not listed
    FAIL  crossings    8050 crossings with no [[crossing]] entry
    FAIL  slack        removal/shift/SS -0.056837 ns, core_rst_n to u_reset_sync.stage_1
    FAIL  electrical   slew/func/SS 22 pins over; worst ...adc_head_n[0][6][2]...tile6/SE 0.3891 ns (at most 0.32)
    FAIL  exceptions   1 of 14 exceptions has no reason
    figures: setup_slack_func_SS_ns=0.022239 hold_slack_func_FF_ns=0.009031
             ir_drop_pct=1.354 power_mw=34.93 clock_skew_ns=0.0343 port_skew_ns=0.0212

Causes and fixes: HTRANS[0] is not needed by a slave that treats NONSEQ and
SEQ alike, so it is listed with its reason; the crossings are the commit
and snapshot handshakes, the reset synchronizers and the words they
qualify, now listed; the removal check came from the shift mode's input
delay on the asynchronous reset pin, and the shift SDC now cuts only the
hold of the pin into the synchronizer stages, with its reason; the slew
misses are scan-enable pins of the replicated ``adc`` copies beside tile 6,
which the next layout buffers.

The project's checks on this layout with the tile's signed-off run::

    FLAT PASS: setup at SS and hold at SS and FF met across the hierarchy
    stage     slack ps  endpoints
    adc           24.7       3923
    ffe_a         27.0       2913
    ffe_b         21.9        513
    mix           27.5       3105
    slice         39.0         97
    fec_*         50.3
    BALANCE PASS: spread 17.1 ps over 5 stages

The ``fec_`` output paths keep 50 ps at SS with the 400 ps output budget
counted from the mean clock arrival, with no register near the east edge.
