instance,pin,from_net,to_net,reason
spare_5_and,A,spare_5_lo,net11364,"apb_running: presetn high and prst low; A on presetn, an existing net"
spare_5_and,B,spare_5_lo,net5544,"apb_running: presetn high and prst low; B on prst_n, an existing net"
spare_5_and,Y,,eco5_apb_running,apb_running: presetn high and prst low; Y on new net
spare_5_ff0,CLK,spare_5_lo,clknet_leaf_27_clk,apb_running_sync: first stage of the APB reset level in the clk domain; CLK on the clk leaf nearest the cluster
spare_5_ff0,D,spare_5_lo,eco5_apb_running,apb_running_sync: first stage of the APB reset level in the clk domain; D on new net
spare_5_ff0,QN,,eco5_running_sync_n,apb_running_sync: first stage of the APB reset level in the clk domain; QN on new net
spare_5_ff1,CLK,spare_5_lo,clknet_leaf_27_clk,"apb_in_reset: second stage, holding the inverse; CLK on the clk leaf nearest the cluster"
spare_5_ff1,D,spare_5_lo,eco5_running_sync_n,"apb_in_reset: second stage, holding the inverse; D on new net"
spare_5_ff1,QN,,eco5_apb_in_reset_n,"apb_in_reset: second stage, holding the inverse; QN on new net"
spare_5_inv0,A,spare_5_lo,eco5_apb_in_reset_n,apb_in_reset for the request synchronizer's second stage; A on new net
spare_5_inv0,Y,,eco5_apb_in_reset,apb_in_reset for the request synchronizer's second stage; Y on new net
spare_5_inv1,Y,,eco5_one,logic one for the pins of core_hold's next value that leave the reset's complement; Y on new net
spare_5_aoi22,A1,spare_5_lo,_003628_,"xfer_ack's next value: the synchronized request, held low only while a core reset finds it low; A1 on ack_n, an existing net"
spare_5_aoi22,A2,spare_5_lo,net3620,"xfer_ack's next value: the synchronized request, held low only while a core reset finds it low; A2 on rst, an existing net"
spare_5_aoi22,B1,spare_5_lo,_003629_,"xfer_ack's next value: the synchronized request, held low only while a core reset finds it low; B1 on req_sync_n, an existing net"
spare_5_aoi22,B2,spare_5_lo,_003629_,"xfer_ack's next value: the synchronized request, held low only while a core reset finds it low; B2 on req_sync_n, an existing net"
spare_5_aoi22,Y,,eco5_ack_d,"xfer_ack's next value: the synchronized request, held low only while a core reset finds it low; Y on new net"
_079269_,B,net3636,eco5_apb_in_reset_n,"u_apb.u_req_sync.stage1 is cleared by apb_in_reset, not by the core reset"
_079193_,B,net3620,eco5_apb_in_reset,"u_apb.u_req_sync.stage2 is cleared by apb_in_reset, not by the core reset"
u_apb.xfer_ack$_DFFE_PP_,D,_035881_,eco5_ack_d,xfer_ack takes its new next value
_090013_,A1,net3636,eco5_one,core_hold keeps its value through a core reset
_090013_,B1,net3636,eco5_one,core_hold keeps its value through a core reset
_065508_,A1,net3637,eco5_one,core_hold keeps its value through a core reset
_065509_,A1,net3638,eco5_one,core_hold keeps its value through a core reset
_065510_,A1,net3638,eco5_one,core_hold keeps its value through a core reset
_065511_,A1,net3636,eco5_one,core_hold keeps its value through a core reset
_065512_,A1,net3637,eco5_one,core_hold keeps its value through a core reset
