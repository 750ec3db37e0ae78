instance,pin,from_net,to_net,reason
spare_7_and,A,spare_7_lo,net5470,"apb_running: presetn high and prst low; A on presetn, an existing net"
spare_7_and,B,spare_7_lo,_016221_,"apb_running: presetn high and prst low; B on prst_n, an existing net"
spare_7_and,Y,,eco5_apb_running,apb_running: presetn high and prst low; Y on new net
spare_7_ff0,CLK,spare_7_lo,clknet_leaf_22_clk,apb_running_sync: first stage of the APB reset level in the clk domain; CLK on the clk leaf nearest the cluster
spare_7_ff0,D,spare_7_lo,eco5_apb_running,apb_running_sync: first stage of the APB reset level in the clk domain; D on new net
spare_7_ff0,QN,,eco5_running_sync_n,apb_running_sync: first stage of the APB reset level in the clk domain; QN on new net
spare_7_ff1,CLK,spare_7_lo,clknet_leaf_22_clk,"apb_in_reset: second stage, holding the inverse; CLK on the clk leaf nearest the cluster"
spare_7_ff1,D,spare_7_lo,eco5_running_sync_n,"apb_in_reset: second stage, holding the inverse; D on new net"
spare_7_ff1,QN,,eco5_apb_in_reset_n,"apb_in_reset: second stage, holding the inverse; QN on new net"
spare_7_inv0,A,spare_7_lo,eco5_apb_in_reset_n,apb_in_reset for the request synchronizer's second stage; A on new net
spare_7_inv0,Y,,eco5_apb_in_reset,apb_in_reset for the request synchronizer's second stage; Y on new net
spare_7_inv1,Y,,eco5_one,logic one for the pins of core_hold's next value that leave the reset's complement; Y on new net
spare_7_aoi22,A1,spare_7_lo,_003628_,"xfer_ack's next value: the synchronized request, held low only while a core reset finds it low; A1 on ack_n, an existing net"
spare_7_aoi22,A2,spare_7_lo,net6302,"xfer_ack's next value: the synchronized request, held low only while a core reset finds it low; A2 on rst, an existing net"
spare_7_aoi22,B1,spare_7_lo,_003629_,"xfer_ack's next value: the synchronized request, held low only while a core reset finds it low; B1 on req_sync_n, an existing net"
spare_7_aoi22,B2,spare_7_lo,_003629_,"xfer_ack's next value: the synchronized request, held low only while a core reset finds it low; B2 on req_sync_n, an existing net"
spare_7_aoi22,Y,,eco5_ack_d,"xfer_ack's next value: the synchronized request, held low only while a core reset finds it low; Y on new net"
_059804_,B,net3662,eco5_apb_in_reset_n,"u_apb.u_req_sync.stage1 is cleared by apb_in_reset, not by the core reset"
_059789_,B,net6302,eco5_apb_in_reset,"u_apb.u_req_sync.stage2 is cleared by apb_in_reset, not by the core reset"
u_apb.xfer_ack$_DFFE_PP_,D,_016887_,eco5_ack_d,xfer_ack takes its new next value
_071794_,A1,net3662,eco5_one,core_hold keeps its value through a core reset
_071794_,B1,net3662,eco5_one,core_hold keeps its value through a core reset
_079910_,A1,net3657,eco5_one,core_hold keeps its value through a core reset
_071806_,B,net3657,eco5_one,core_hold keeps its value through a core reset
_079911_,A1,net3657,eco5_one,core_hold keeps its value through a core reset
_071807_,A1,net3657,eco5_one,core_hold keeps its value through a core reset
_082398_,A1,net3662,eco5_one,core_hold keeps its value through a core reset
_082399_,A1,net3662,eco5_one,core_hold keeps its value through a core reset
