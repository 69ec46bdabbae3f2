# REPAIR SETTINGS OF THE ROUTER AT THE TOP
# The router's repair also buffers nets into and over hardened blocks against switching
# neighbours, which no limit of the project asks for. At the top's first global route that took
# 22,065 buffers in 18,539 nets and overflowed, so these cures are turned off.
set_signoff_parts -noise_cures 0
