# laypnr settings for the top's global routing: repair on the global routes changes the cells of
# failing paths alone (see the repair script)
set ::env(LAYPNR_FEW_CELLS) 1
source $::env(LAYPNR_REPAIR_TCL)
