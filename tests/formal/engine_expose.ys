# One engine's next-state function: each register becomes an input (NAME.q)
# and its next value an output (NAME.d). scripts/run_formal.py sets the module
# (@TOP@), its file (@FILE@) and the output file (@OUT@). k[i] is
# g_row[i].u_rotate.x, the register that rls_engine.sv connects to the x port
# of row i's rotation.
read_slang --ignore-assertions --no-implicit-memories bt_pkg.sv rls_mul.sv rls_cordic.sv rls_divider.sv @FILE@ --top @TOP@
prep -top @TOP@
flatten
opt_clean -purge
dffunmap
splitnets -driver
expose -dff -evert-dff
opt_clean
select -assert-none t:$dff t:$dffe t:$sdff t:$sdffe t:$sdffce t:$adff t:$adffe t:$dffsr t:$aldff
select -assert-count 1 w:g_row?0?.u_rotate.x.q
select -assert-count 1 w:g_row?1?.u_rotate.x.q
select -assert-count 1 w:g_row?2?.u_rotate.x.q
write_rtlil @OUT@
