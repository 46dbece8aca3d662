# Billow-RFC slice port budgets

# Outside delay by port group in function mode (ps from the mean clock arrival): input max, output max
set slice_budgets {
    enc_pix_*  545 545
    enc_cw_*   545 545
    cfg_*      545 545
    ti_req_*   545 545
    ti_rsp_*   545 545
    dec_cw_*   545 545
    dec_pix_*  545 545
    rst_n      545 545
    scan_*     545 545
}

# Least outside delay of every port in both modes (ps)
set slice_budget_min 0

# Outside delay of every port in shift mode (ps, max)
set slice_shift_budget 6000
