# Billow-RFC slice port budgets (release 1.3)

# Outside delay by port group in function mode (ps from the mean clock arrival): input max, output max
set slice_budgets {
    enc_pix_*  515 595
    enc_cw_*   575 595
    cfg_*      660 515
    ti_req_*   470 635
    ti_rsp_*   540 545
    dec_cw_*   555 615
    dec_pix_*  560 605
    rst_n      625 545
    scan_*     690 655
}

# Least outside delay of every port in both modes (ps)
set slice_budget_min -3

# Outside delay of every port in shift mode (ps, max)
set slice_shift_budget 7915
