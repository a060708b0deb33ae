# Top-of-book engine tag on release 1.3's engine

# Each bit is taken on the ring clock near the engine number's port buffers, and its inverted output restored and
# buffered to the tag flop in the channel; the tag flop's own inverter, and a buffer for a far group, drives the port.
# The ring flop takes the port through its group's two NORs, each with B left tied low, since the port's 0 ps hold
# budget left the flops nearest the port 9 ps short.

# Bit 0 (tob_tdata[107]): ring group 4, tag group 22 beside the output registers on their leaf
connect   spare_4_nor2_0/A                       input1677/Y
connect   spare_4_nor2_1/A                       spare_4_nor2_0/Y
connect   spare_4_flop/D                         spare_4_nor2_1/Y
connect   spare_4_flop/CLK                       u_clock_reset.u_ring_reset_sync.stage2$_DFF_PN0_/CLK
connect   spare_4_inv/A                          spare_4_flop/QN
connect   spare_4_buf/A                          spare_4_inv/Y
connect   spare_22_flop/D                        spare_4_buf/Y
connect   spare_22_flop/CLK                      u_tob_tx.out_data[103]$_DFFE_PP_/CLK
connect   spare_22_inv/A                         spare_22_flop/QN
reconnect _21759_/A                              spare_22_inv/Y

# Bit 1 (tob_tdata[108]): ring group 3, tag group 16
connect   spare_3_nor2_0/A                       input1678/Y
connect   spare_3_nor2_1/A                       spare_3_nor2_0/Y
connect   spare_3_flop/D                         spare_3_nor2_1/Y
connect   spare_3_flop/CLK                       u_ring_node.u_core_reset_status_sync.stage1$_DFF_P_/CLK
connect   spare_3_inv/A                          spare_3_flop/QN
connect   spare_3_buf/A                          spare_3_inv/Y
connect   spare_16_flop/D                        spare_3_buf/Y
connect   spare_16_flop/CLK                      u_dispatch.disp_valid[1]$_SDFF_PP0_/CLK
connect   spare_16_inv/A                         spare_16_flop/QN
connect   spare_16_buf/A                         spare_16_inv/Y
reconnect _21760_/A                              spare_16_buf/Y

# Bit 2 (tob_tdata[109]): ring group 1, tag group 18
connect   spare_1_nor2_0/A                       input1679/Y
connect   spare_1_nor2_1/A                       spare_1_nor2_0/Y
connect   spare_1_flop/D                         spare_1_nor2_1/Y
connect   spare_1_flop/CLK                       u_ring_node.scratch[24]$_SDFFE_PP0P_/CLK
connect   spare_1_inv/A                          spare_1_flop/QN
connect   spare_1_buf/A                          spare_1_inv/Y
connect   spare_18_flop/D                        spare_1_buf/Y
connect   spare_18_flop/CLK                      u_tob_store.compare_result[130]$_DFFE_PP_/CLK
connect   spare_18_inv/A                         spare_18_flop/QN
connect   spare_18_buf/A                         spare_18_inv/Y
reconnect _21761_/A                              spare_18_buf/Y

# Bit 3 (tob_tdata[110]): ring group 0, tag group 14
connect   spare_0_nor2_0/A                       input1680/Y
connect   spare_0_nor2_1/A                       spare_0_nor2_0/Y
connect   spare_0_flop/D                         spare_0_nor2_1/Y
connect   spare_0_flop/CLK                       u_ring_node.ring_out_data[46]$_DFF_P_/CLK
connect   spare_0_inv/A                          spare_0_flop/QN
connect   spare_0_buf/A                          spare_0_inv/Y
connect   spare_14_flop/D                        spare_0_buf/Y
connect   spare_14_flop/CLK                      u_merge.in_data[218]$_DFFE_PP_/CLK
connect   spare_14_inv/A                         spare_14_flop/QN
connect   spare_14_buf/A                         spare_14_inv/Y
reconnect _21762_/A                              spare_14_buf/Y
