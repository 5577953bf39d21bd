# ----------------------------------------------------------------------------
# register_census.ys
# Word-level registers of usrx with hierarchy kept
# ----------------------------------------------------------------------------

# Sources and cell views, written by register_census.py from design.json
script sources.ys

hierarchy -check -top usrx
proc
opt_clean
write_json registers_proc.json

# Synchronous resets and enables are only recognized by opt_dff, which folds
# the reset and enable multiplexers of each register into the cell.
opt_dff
opt_clean
write_json registers.json
