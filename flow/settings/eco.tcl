# EDITS
# Each file holds the Tcl edits of one change, applied in the order listed.
set eco_edits {}
