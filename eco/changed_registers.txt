# Registers whose next state revision 1 changes, as a name and a bit range
# Skips, late drops and duplicate drops of context word 3 stop at 255.
u_resequencer.w3_value 8 31
# The identification reads 0x52535131, which changes bit 0 of the read data.
u_registers.bridge_read_data 0 0
