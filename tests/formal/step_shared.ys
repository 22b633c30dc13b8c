# The two engines with every register shared, k too: every output and next
# state agree while the engine is busy or every load of k is off, and, in any
# state, all but the next values of k agree.
read_rtlil design.il
read_rtlil @ALT@.il
miter -equiv -flatten -make_outputs rls_engine rls_engine_alt miter
hierarchy -top miter
opt -full
opt_clean
tee -o @RESULT@_busy.txt sat -prove trigger 0 -set in_busy.q 1 miter
tee -o @RESULT@_loads_off.txt sat -prove trigger 0 -set in_comp1_on.q 0 -set in_comp2_on.q 0 -set in_vec_on.q 0 miter
tee -o @RESULT@_any.txt sat -prove trigger 0 miter
design -reset
read_rtlil design.il
read_rtlil @ALT@.il
delete -port rls_engine/g_row[0].u_rotate.x.d
delete -port rls_engine/g_row[1].u_rotate.x.d
delete -port rls_engine/g_row[2].u_rotate.x.d
delete -port rls_engine_alt/g_row[0].u_rotate.x.d
delete -port rls_engine_alt/g_row[1].u_rotate.x.d
delete -port rls_engine_alt/g_row[2].u_rotate.x.d
miter -equiv -flatten -make_outputs rls_engine rls_engine_alt miter
hierarchy -top miter
opt -full
opt_clean
tee -o @RESULT@_but_k.txt sat -prove trigger 0 miter
