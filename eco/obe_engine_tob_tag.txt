# Top-of-book engine tag on release 1.3's engine

# Bit 0 (tob_tdata[107]) in group 22, beside the output registers, on their leaf
connect   spare_22_flop/D                        input1677/Y
connect   spare_22_flop/CLK                      u_tob_tx.out_data[103]$_DFFE_PP_/CLK
connect   spare_22_inv/A                         spare_22_flop/QN
reconnect _21759_/A                              spare_22_inv/Y

# Bit 1 (tob_tdata[108]) in group 16; its buffer drives the 150 um to the port
connect   spare_16_flop/D                        input1678/Y
connect   spare_16_flop/CLK                      u_dispatch.disp_valid[1]$_SDFF_PP0_/CLK
connect   spare_16_inv/A                         spare_16_flop/QN
connect   spare_16_buf/A                         spare_16_inv/Y
reconnect _21760_/A                              spare_16_buf/Y

# Bit 2 (tob_tdata[109]) in group 18
connect   spare_18_flop/D                        input1679/Y
connect   spare_18_flop/CLK                      u_tob_store.compare_result[130]$_DFFE_PP_/CLK
connect   spare_18_inv/A                         spare_18_flop/QN
connect   spare_18_buf/A                         spare_18_inv/Y
reconnect _21761_/A                              spare_18_buf/Y

# Bit 3 (tob_tdata[110]) in group 14
connect   spare_14_flop/D                        input1680/Y
connect   spare_14_flop/CLK                      u_merge.in_data[218]$_DFFE_PP_/CLK
connect   spare_14_inv/A                         spare_14_flop/QN
connect   spare_14_buf/A                         spare_14_inv/Y
reconnect _21762_/A                              spare_14_buf/Y
