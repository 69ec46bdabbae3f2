# REPAIR SETTINGS OF THE ROUTER AT THE TOP
# Both are kept in the database, so they are set once ahead of global placement.

# The router's repair also buffers nets into and over hardened blocks against switching
# neighbours, which no limit of the project asks for. At the top's first global route that took
# 22,065 buffers in 18,539 nets and overflowed, so these cures are turned off.
set_signoff_parts -noise_cures 0

# Every port keeps a buffer of its own. Without this the repair took out the buffer of hsize[2],
# which sign-off's port check then failed.
set_opt_config -keep_port_buffers 1
