# Billow-RFC slice port budgets (1,200 MHz grade)

# Rebudgeted once from the grade's own flat timing of both levels at all four placements (make GRADE=1200
# slice-budgets). The scan inputs have no budget with both levels' margins: 633 ps lies between the spine's 637 and
# the slice's 629, and flat timing of both levels judges that group.

# Outside delay by port group in function mode (ps from the mean clock arrival): input max, output max
set slice_budgets {
    enc_pix_*  450 565
    enc_cw_*   510 605
    cfg_*      600 455
    ti_req_*   400 570
    ti_rsp_*   490 507
    dec_cw_*   555 565
    dec_pix_*  495 555
    rst_n      545 507
    scan_*     633 630
}

# Least outside delay of every port in both modes (ps)
set slice_budget_min -3

# Outside delay of every port in shift mode (ps, max)
set slice_shift_budget 7910
