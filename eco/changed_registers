# Registers whose next-state logic a patch changes without adding a register
u_config.ring_error
