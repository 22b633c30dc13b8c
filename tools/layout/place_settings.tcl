# Every port keeps a buffer and tie of its own through the repairs.
set_opt_config -keep_port_buffers 1
