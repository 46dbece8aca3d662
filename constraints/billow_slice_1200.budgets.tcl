# Billow-RFC slice port budgets (1,200 MHz grade)

# First budgets: the middle of the window that release 1.1's flat timing leaves at each group once the slice loses
# the 76 ps of the shorter period (the spine's share as measured, the slice's room less 76 ps), with the scan
# inputs 45 ps earlier as the top's scan budget is. The grade's own flat timing rebudgets them once.

# Outside delay by port group in function mode (ps from the mean clock arrival): input max, output max
set slice_budgets {
    enc_pix_*  464 576
    enc_cw_*   542 604
    cfg_*      624 464
    ti_req_*   418 628
    ti_rsp_*   488 507
    dec_cw_*   542 578
    dec_pix_*  498 587
    rst_n      530 507
    scan_*     630 633
}

# Least outside delay of every port in both modes (ps)
set slice_budget_min -3

# Outside delay of every port in shift mode (ps, max)
set slice_shift_budget 7915
