# The two engines with a k each (k[i] is g_row[i].u_rotate.x) and every
# other register shared. With the engine idle and every load of k off (the
# state that follows an idle edge with a load of k on), every output and every
# next state agree whatever the two k hold.
read_rtlil design.il
read_rtlil @ALT@.il
cd rls_engine_alt
rename g_row[0].u_rotate.x.q k0_own
rename g_row[1].u_rotate.x.q k1_own
rename g_row[2].u_rotate.x.q k2_own
add -input g_row[0].u_rotate.x.q 16
add -input g_row[1].u_rotate.x.q 16
add -input g_row[2].u_rotate.x.q 16
cd rls_engine
add -input k0_own 16
add -input k1_own 16
add -input k2_own 16
cd
miter -equiv -flatten -make_outputs rls_engine rls_engine_alt miter
hierarchy -top miter
opt -full
opt_clean
tee -o @RESULT@_idle.txt sat -prove trigger 0 -set in_busy.q 0 -set in_comp1_on.q 0 -set in_comp2_on.q 0 -set in_vec_on.q 0 miter
tee -o @RESULT@_any.txt sat -prove trigger 0 miter
