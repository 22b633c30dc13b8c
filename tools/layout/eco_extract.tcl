# laypnr keeps no extraction of a layout with open nets, and the ECO's
# changed nets stay open until they are routed; their estimates replace
# what is kept of them.
extract_parasitics -ext_model_file $rcx_rules -allow_connection_faults
