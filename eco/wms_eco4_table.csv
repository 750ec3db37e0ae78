instance,pin,from_net,to_net,reason
spare_21_ff0,CLK,spare_21_lo,clknet_leaf_36__013117_,"tile_error[0]: cleared by the release of half 0 or reset, else set by a mismatched beat of half 0; CLK on clock leaf nearest the cluster below u_clkctl.u_icg_mem.u_cell"
spare_21_ff0,D,spare_21_lo,eco4_tile_error0_d,"tile_error[0]: cleared by the release of half 0 or reset, else set by a mismatched beat of half 0; D on new net"
spare_21_ff0,QN,,eco4_tile_error0_n,"tile_error[0]: cleared by the release of half 0 or reset, else set by a mismatched beat of half 0; QN on new net"
spare_21_aoi22,A1,spare_21_lo,eco4_tile_error0_n,"tile_error[0]: cleared by the release of half 0 or reset, else set by a mismatched beat of half 0; A1 on new net"
spare_21_aoi22,A2,spare_21_lo,eco4_fill_set0_n,"tile_error[0]: cleared by the release of half 0 or reset, else set by a mismatched beat of half 0; A2 on new net"
spare_21_aoi22,B1,spare_21_lo,eco4_tile_clear0,"tile_error[0]: cleared by the release of half 0 or reset, else set by a mismatched beat of half 0; B1 on new net"
spare_21_aoi22,B2,spare_21_lo,eco4_tile_clear0,"tile_error[0]: cleared by the release of half 0 or reset, else set by a mismatched beat of half 0; B2 on new net"
spare_21_aoi22,Y,,eco4_tile_error0_d,"tile_error[0]: cleared by the release of half 0 or reset, else set by a mismatched beat of half 0; Y on new net"
spare_21_oai21,A1,spare_21_lo,net7786,"tile_error[0]: cleared by the release of half 0 or reset, else set by a mismatched beat of half 0; A1 on tile_release_n, an existing net"
spare_21_oai21,A2,spare_21_lo,_015983_,"tile_error[0]: cleared by the release of half 0 or reset, else set by a mismatched beat of half 0; A2 on release_half, an existing net"
spare_21_oai21,B,spare_21_lo,net3675,"tile_error[0]: cleared by the release of half 0 or reset, else set by a mismatched beat of half 0; B on rst_n_mem, an existing net"
spare_21_oai21,Y,,eco4_tile_clear0,"tile_error[0]: cleared by the release of half 0 or reset, else set by a mismatched beat of half 0; Y on new net"
spare_21_nand0,A,spare_21_lo,eco4_fill_error_beat,"tile_error[0]: cleared by the release of half 0 or reset, else set by a mismatched beat of half 0; A on new net"
spare_21_nand0,B,spare_21_lo,_003633_,"tile_error[0]: cleared by the release of half 0 or reset, else set by a mismatched beat of half 0; B on fill_half_n, an existing net"
spare_21_nand0,Y,,eco4_fill_set0_n,"tile_error[0]: cleared by the release of half 0 or reset, else set by a mismatched beat of half 0; Y on new net"
spare_21_and,A,spare_21_lo,_014767_,"tile_error[0]: cleared by the release of half 0 or reset, else set by a mismatched beat of half 0; A on fill_beat, an existing net"
spare_21_and,B,spare_21_lo,_028980_,"tile_error[0]: cleared by the release of half 0 or reset, else set by a mismatched beat of half 0; B on fill_mismatch, an existing net"
spare_21_and,Y,,eco4_fill_error_beat,"tile_error[0]: cleared by the release of half 0 or reset, else set by a mismatched beat of half 0; Y on new net"
spare_24_ff0,CLK,spare_24_lo,clknet_leaf_35__013117_,"tile_error[1]: cleared by the release of half 1 or reset, else set by a mismatched beat of half 1; CLK on clock leaf nearest the cluster below u_clkctl.u_icg_mem.u_cell"
spare_24_ff0,D,spare_24_lo,eco4_tile_error1_d,"tile_error[1]: cleared by the release of half 1 or reset, else set by a mismatched beat of half 1; D on new net"
spare_24_ff0,QN,,eco4_tile_error1_n,"tile_error[1]: cleared by the release of half 1 or reset, else set by a mismatched beat of half 1; QN on new net"
spare_24_aoi22,A1,spare_24_lo,eco4_tile_error1_n,"tile_error[1]: cleared by the release of half 1 or reset, else set by a mismatched beat of half 1; A1 on new net"
spare_24_aoi22,A2,spare_24_lo,eco4_fill_set1_n,"tile_error[1]: cleared by the release of half 1 or reset, else set by a mismatched beat of half 1; A2 on new net"
spare_24_aoi22,B1,spare_24_lo,eco4_tile_clear1,"tile_error[1]: cleared by the release of half 1 or reset, else set by a mismatched beat of half 1; B1 on new net"
spare_24_aoi22,B2,spare_24_lo,eco4_tile_clear1,"tile_error[1]: cleared by the release of half 1 or reset, else set by a mismatched beat of half 1; B2 on new net"
spare_24_aoi22,Y,,eco4_tile_error1_d,"tile_error[1]: cleared by the release of half 1 or reset, else set by a mismatched beat of half 1; Y on new net"
spare_24_oai21,A1,spare_24_lo,net7786,"tile_error[1]: cleared by the release of half 1 or reset, else set by a mismatched beat of half 1; A1 on tile_release_n, an existing net"
spare_24_oai21,A2,spare_24_lo,_003637_,"tile_error[1]: cleared by the release of half 1 or reset, else set by a mismatched beat of half 1; A2 on release_half_n, an existing net"
spare_24_oai21,B,spare_24_lo,net3675,"tile_error[1]: cleared by the release of half 1 or reset, else set by a mismatched beat of half 1; B on rst_n_mem, an existing net"
spare_24_oai21,Y,,eco4_tile_clear1,"tile_error[1]: cleared by the release of half 1 or reset, else set by a mismatched beat of half 1; Y on new net"
spare_24_nand0,A,spare_24_lo,eco4_fill_error_beat,"tile_error[1]: cleared by the release of half 1 or reset, else set by a mismatched beat of half 1; A on new net"
spare_24_nand0,B,spare_24_lo,eco4_fill_half1,"tile_error[1]: cleared by the release of half 1 or reset, else set by a mismatched beat of half 1; B on new net"
spare_24_nand0,Y,,eco4_fill_set1_n,"tile_error[1]: cleared by the release of half 1 or reset, else set by a mismatched beat of half 1; Y on new net"
spare_24_inv0,A,spare_24_lo,_003633_,"tile_error[1]: cleared by the release of half 1 or reset, else set by a mismatched beat of half 1; A on fill_half_n, an existing net"
spare_24_inv0,Y,,eco4_fill_half1,"tile_error[1]: cleared by the release of half 1 or reset, else set by a mismatched beat of half 1; Y on new net"
spare_18_ff0,CLK,spare_18_lo,clknet_leaf_36__013117_,"job_tile_error's next value: tile_error[tile_half], tile_half from a copy of use_half; CLK on clock leaf nearest the cluster below u_clkctl.u_icg_mem.u_cell"
spare_18_ff0,D,spare_18_lo,eco4_use_half_d,"job_tile_error's next value: tile_error[tile_half], tile_half from a copy of use_half; D on new net"
spare_18_ff0,QN,,eco4_use_half_n,"job_tile_error's next value: tile_error[tile_half], tile_half from a copy of use_half; QN on new net"
spare_18_xor,A,spare_18_lo,eco4_use_half_n,"job_tile_error's next value: tile_error[tile_half], tile_half from a copy of use_half; A on new net"
spare_18_xor,B,spare_18_lo,_003636_,"job_tile_error's next value: tile_error[tile_half], tile_half from a copy of use_half; B on tile_claim_n, an existing net"
spare_18_xor,Y,,eco4_use_half_next,"job_tile_error's next value: tile_error[tile_half], tile_half from a copy of use_half; Y on new net"
spare_18_and,A,spare_18_lo,eco4_use_half_next,"job_tile_error's next value: tile_error[tile_half], tile_half from a copy of use_half; A on new net"
spare_18_and,B,spare_18_lo,net3658,"job_tile_error's next value: tile_error[tile_half], tile_half from a copy of use_half; B on rst_n_mem, an existing net"
spare_18_and,Y,,eco4_use_half_d,"job_tile_error's next value: tile_error[tile_half], tile_half from a copy of use_half; Y on new net"
spare_18_inv0,A,spare_18_lo,eco4_use_half_n,"job_tile_error's next value: tile_error[tile_half], tile_half from a copy of use_half; A on new net"
spare_18_inv0,Y,,eco4_use_half,"job_tile_error's next value: tile_error[tile_half], tile_half from a copy of use_half; Y on new net"
spare_18_aoi22,A1,spare_18_lo,eco4_tile_error0_n,"job_tile_error's next value: tile_error[tile_half], tile_half from a copy of use_half; A1 on new net"
spare_18_aoi22,A2,spare_18_lo,eco4_use_half_n,"job_tile_error's next value: tile_error[tile_half], tile_half from a copy of use_half; A2 on new net"
spare_18_aoi22,B1,spare_18_lo,eco4_tile_error1_n,"job_tile_error's next value: tile_error[tile_half], tile_half from a copy of use_half; B1 on new net"
spare_18_aoi22,B2,spare_18_lo,eco4_use_half,"job_tile_error's next value: tile_error[tile_half], tile_half from a copy of use_half; B2 on new net"
spare_18_aoi22,Y,,eco4_tile_select,"job_tile_error's next value: tile_error[tile_half], tile_half from a copy of use_half; Y on new net"
spare_18_buf,A,spare_18_lo,eco4_tile_select,"job_tile_error's next value: tile_error[tile_half], tile_half from a copy of use_half; A on new net"
spare_18_buf,Y,,eco4_job_tile_select,"job_tile_error's next value: tile_error[tile_half], tile_half from a copy of use_half; Y on new net"
spare_32_ff0,CLK,spare_32_lo,clknet_leaf_35__013117_,"source_bad: cleared by src_release or reset, else set by a mismatched source beat; CLK on clock leaf nearest the cluster below u_clkctl.u_icg_mem.u_cell"
spare_32_ff0,D,spare_32_lo,eco4_source_bad_d,"source_bad: cleared by src_release or reset, else set by a mismatched source beat; D on new net"
spare_32_ff0,QN,,eco4_source_bad_n,"source_bad: cleared by src_release or reset, else set by a mismatched source beat; QN on new net"
spare_32_aoi22,A1,spare_32_lo,eco4_source_bad_n,"source_bad: cleared by src_release or reset, else set by a mismatched source beat; A1 on new net"
spare_32_aoi22,A2,spare_32_lo,eco4_source_set_n,"source_bad: cleared by src_release or reset, else set by a mismatched source beat; A2 on new net"
spare_32_aoi22,B1,spare_32_lo,eco4_source_clear,"source_bad: cleared by src_release or reset, else set by a mismatched source beat; B1 on new net"
spare_32_aoi22,B2,spare_32_lo,eco4_source_clear,"source_bad: cleared by src_release or reset, else set by a mismatched source beat; B2 on new net"
spare_32_aoi22,Y,,eco4_source_bad_d,"source_bad: cleared by src_release or reset, else set by a mismatched source beat; Y on new net"
spare_32_nand0,A,spare_32_lo,net3675,"source_bad: cleared by src_release or reset, else set by a mismatched source beat; A on rst_n_mem, an existing net"
spare_32_nand0,B,spare_32_lo,_003712_,"source_bad: cleared by src_release or reset, else set by a mismatched source beat; B on src_release_n, an existing net"
spare_32_nand0,Y,,eco4_source_clear,"source_bad: cleared by src_release or reset, else set by a mismatched source beat; Y on new net"
spare_32_nand1,A,spare_32_lo,net3522,"source_bad: cleared by src_release or reset, else set by a mismatched source beat; A on src_beat, an existing net"
spare_32_nand1,B,spare_32_lo,eco4_source_mismatch,"source_bad: cleared by src_release or reset, else set by a mismatched source beat; B on new net"
spare_32_nand1,Y,,eco4_source_set_n,"source_bad: cleared by src_release or reset, else set by a mismatched source beat; Y on new net"
spare_32_xor,A,spare_32_lo,_003782_,"source_bad: cleared by src_release or reset, else set by a mismatched source beat; A on src_last_n, an existing net"
spare_32_xor,B,spare_32_lo,_003780_,"source_bad: cleared by src_release or reset, else set by a mismatched source beat; B on src_final_n, an existing net"
spare_32_xor,Y,,eco4_source_mismatch,"source_bad: cleared by src_release or reset, else set by a mismatched source beat; Y on new net"
spare_32_inv0,A,spare_32_lo,eco4_source_bad_n,"source_bad: cleared by src_release or reset, else set by a mismatched source beat; A on new net"
spare_32_inv0,Y,,eco4_source_bad_local,"source_bad: cleared by src_release or reset, else set by a mismatched source beat; Y on new net"
spare_32_buf,A,spare_32_lo,eco4_source_bad_local,"source_bad: cleared by src_release or reset, else set by a mismatched source beat; A on new net"
spare_32_buf,Y,,eco4_source_bad,"source_bad: cleared by src_release or reset, else set by a mismatched source beat; Y on new net"
spare_41_ff0,CLK,spare_41_lo,clknet_leaf_2__013314_,job_tile_error: tile_error[tile_half] at take_job; drives result bit 28; CLK on the job leaf below clockgate$_195
spare_41_ff0,D,spare_41_lo,eco4_job_tile_error_d,job_tile_error: tile_error[tile_half] at take_job; drives result bit 28; D on new net
spare_41_ff0,QN,,eco4_job_tile_error_n,job_tile_error: tile_error[tile_half] at take_job; drives result bit 28; QN on new net
spare_41_inv0,A,spare_41_lo,eco4_job_tile_error_n,job_tile_error: tile_error[tile_half] at take_job; drives result bit 28; A on new net
spare_41_inv0,Y,,eco4_job_tile_error,job_tile_error: tile_error[tile_half] at take_job; drives result bit 28; Y on new net
spare_41_buf,A,spare_41_lo,eco4_job_tile_error,job_tile_error: tile_error[tile_half] at take_job; drives result bit 28; A on new net
spare_41_buf,Y,,eco4_result_tile_error,job_tile_error: tile_error[tile_half] at take_job; drives result bit 28; Y on new net
spare_20_inv0,A,spare_20_lo,eco4_job_tile_select,job_tile_error: hold delay of its next value; A on new net
spare_20_inv0,Y,,eco4_job_tile_delay0,job_tile_error: hold delay of its next value; Y on new net
spare_20_inv1,A,spare_20_lo,eco4_job_tile_delay0,job_tile_error: hold delay of its next value; A on new net
spare_20_inv1,Y,,eco4_job_tile_delay1,job_tile_error: hold delay of its next value; Y on new net
spare_20_buf,A,spare_20_lo,eco4_job_tile_delay1,job_tile_error: hold delay of its next value; A on new net
spare_20_buf,Y,,eco4_job_tile_error_d,job_tile_error: hold delay of its next value; Y on new net
spare_47_ff0,CLK,spare_47_lo,clknet_leaf_2__013314_,job_source_error: source_bad at take_job; drives result bit 29; CLK on the job leaf below clockgate$_195
spare_47_ff0,D,spare_47_lo,eco4_job_source_error_d,job_source_error: source_bad at take_job; drives result bit 29; D on new net
spare_47_ff0,QN,,eco4_job_source_error_n,job_source_error: source_bad at take_job; drives result bit 29; QN on new net
spare_47_inv0,A,spare_47_lo,eco4_job_source_error_n,job_source_error: source_bad at take_job; drives result bit 29; A on new net
spare_47_inv0,Y,,eco4_job_source_error,job_source_error: source_bad at take_job; drives result bit 29; Y on new net
spare_47_buf,A,spare_47_lo,eco4_job_source_error,job_source_error: source_bad at take_job; drives result bit 29; A on new net
spare_47_buf,Y,,eco4_result_source_error,job_source_error: source_bad at take_job; drives result bit 29; Y on new net
spare_15_inv0,A,spare_15_lo,eco4_source_bad,job_source_error: hold delay of its next value; A on new net
spare_15_inv0,Y,,eco4_job_source_delay0,job_source_error: hold delay of its next value; Y on new net
spare_15_inv1,A,spare_15_lo,eco4_job_source_delay0,job_source_error: hold delay of its next value; A on new net
spare_15_inv1,Y,,eco4_job_source_delay1,job_source_error: hold delay of its next value; Y on new net
spare_15_buf,A,spare_15_lo,eco4_job_source_delay1,job_source_error: hold delay of its next value; A on new net
spare_15_buf,Y,,eco4_job_source_error_d,job_source_error: hold delay of its next value; Y on new net
spare_9_and,B,spare_9_lo,_049644_,"ID 574D_5302: the ID read clears bit 0 and sets bit 1 of prdata's next value; B on id_select, an existing net"
spare_9_and,A,spare_9_lo,_037722_,"ID 574D_5302: the ID read clears bit 0 and sets bit 1 of prdata's next value; A on prdata's load enable, which with id_select is the ID read's load"
spare_9_and,Y,,eco4_id_load,ID 574D_5302: the ID read clears bit 0 and sets bit 1 of prdata's next value; Y on new net
spare_9_inv0,A,spare_9_lo,_050864_,ID 574D_5302: the ID read clears bit 0 and sets bit 1 of prdata's next value; A on next value of u_apb.prdata[0] as synthesized
spare_9_inv0,Y,,eco4_id_bit0_n,ID 574D_5302: the ID read clears bit 0 and sets bit 1 of prdata's next value; Y on new net
spare_9_nor0,A,spare_9_lo,eco4_id_bit0_n,ID 574D_5302: the ID read clears bit 0 and sets bit 1 of prdata's next value; A on new net
spare_9_nor0,B,spare_9_lo,eco4_id_load,ID 574D_5302: the ID read clears bit 0 and sets bit 1 of prdata's next value; B on new net
spare_9_nor0,Y,,eco4_id_bit0,ID 574D_5302: the ID read clears bit 0 and sets bit 1 of prdata's next value; Y on new net
spare_9_or,A,spare_9_lo,_050831_,ID 574D_5302: the ID read clears bit 0 and sets bit 1 of prdata's next value; A on next value of u_apb.prdata[1] as synthesized
spare_9_or,B,spare_9_lo,eco4_id_load,ID 574D_5302: the ID read clears bit 0 and sets bit 1 of prdata's next value; B on new net
spare_9_or,Y,,eco4_id_bit1,ID 574D_5302: the ID read clears bit 0 and sets bit 1 of prdata's next value; Y on new net
u_res_out.res_data[28]$_DFFE_PP_,D,net5206,eco4_result_tile_error,result bit 28 loads the job's tile flag
u_res_out.res_data[29]$_DFFE_PP_,D,net5207,eco4_result_source_error,result bit 29 loads the job's source flag
u_apb.prdata[0]$_DFFE_PP_,D,_050864_,eco4_id_bit0,ID bit 0 reads 0 (revision 2)
u_apb.prdata[1]$_DFFE_PP_,D,_050831_,eco4_id_bit1,ID bit 1 reads 1 (revision 2)
