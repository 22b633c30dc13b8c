# The router's repairs otherwise buffer nets into and over the tiles against
# crosstalk, which no limit of the top asks for: on the global routes that
# added 37,000 buffers and took the worst slack from -122 to -2,364 ps.
set_signoff_parts -noise_cures 0
