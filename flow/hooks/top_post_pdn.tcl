# second straps of the top's grid (flow/pme_top/pdn.tcl): a 1.4 um M8 strap of each rail
# centered between the grid's 1.6 um pairs, 1.0 um from its neighbours, and a second M7
# strap of each rail over the slices, half the M7 pitch from the grid's
pme_pdn_m8_straps 1.4 {VDD 4.9 VSS 5.1}
pme_pdn_m7_slice_straps 2.7 pme_slice
