# row-end straps of the slice's grid (flow/pme_slice/pdn.tcl): a pair at each row end beside a
# macro whose nearest M5 strap is more than 1.0 um away, 0.1 um inside the row
pme_pdn_row_end_straps 1.0 0.1
