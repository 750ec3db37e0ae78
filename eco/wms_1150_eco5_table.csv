instance,pin,from_net,to_net,reason
spare_5_or,A,spare_5_lo,_003629_,"request_off: no synchronized request, or apb_in_reset, so the take waits for the APB reset; A on the synchronized request's complement, an existing net"
spare_5_or,B,spare_5_lo,eco5_apb_in_reset,"request_off: no synchronized request, or apb_in_reset, so the take waits for the APB reset; B on apb_in_reset, release 1.6's net"
spare_5_or,Y,,eco6_request_off,"request_off: no synchronized request, or apb_in_reset, so the take waits for the APB reset; Y on new net"
spare_5_nand0,A,spare_5_lo,net3636,"take_held: the core reset or apb_in_reset, which hold off the acknowledge's rise; A on rst_n, an existing net"
spare_5_nand0,B,spare_5_lo,eco5_apb_in_reset_n,"take_held: the core reset or apb_in_reset, which hold off the acknowledge's rise; B on apb_in_reset's complement, release 1.6's net"
spare_5_nand0,Y,,eco6_take_held,"take_held: the core reset or apb_in_reset, which hold off the acknowledge's rise; Y on new net"
_079269_,B,eco5_apb_in_reset_n,_024149_,u_apb.u_req_sync.stage1 is no longer cleared; the pin joins the gate's other input
_079193_,B,eco5_apb_in_reset,_003779_,u_apb.u_req_sync.stage2 is no longer cleared; the pin joins the gate's other input
spare_5_aoi22,A2,net3620,eco6_take_held,xfer_ack rises only when neither reset holds off the take
_079192_,A,_003629_,eco6_request_off,the take sees no request while apb_in_reset is high
