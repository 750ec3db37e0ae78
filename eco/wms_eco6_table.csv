instance,pin,from_net,to_net,reason
spare_7_or,A,spare_7_lo,_003629_,"request_off: no synchronized request, or apb_in_reset, so the take waits for the APB reset; A on the synchronized request's complement, an existing net"
spare_7_or,B,spare_7_lo,eco5_apb_in_reset,"request_off: no synchronized request, or apb_in_reset, so the take waits for the APB reset; B on apb_in_reset, release 1.6's net"
spare_7_or,Y,,eco6_request_off,"request_off: no synchronized request, or apb_in_reset, so the take waits for the APB reset; Y on new net"
spare_7_nand0,A,spare_7_lo,net3662,"take_held: the core reset or apb_in_reset, which hold off the acknowledge's rise; A on rst_n, an existing net"
spare_7_nand0,B,spare_7_lo,eco5_apb_in_reset_n,"take_held: the core reset or apb_in_reset, which hold off the acknowledge's rise; B on apb_in_reset's complement, release 1.6's net"
spare_7_nand0,Y,,eco6_take_held,"take_held: the core reset or apb_in_reset, which hold off the acknowledge's rise; Y on new net"
_059804_,B,eco5_apb_in_reset_n,_015993_,u_apb.u_req_sync.stage1 is no longer cleared; the pin joins the gate's other input
_059789_,B,eco5_apb_in_reset,_003779_,u_apb.u_req_sync.stage2 is no longer cleared; the pin joins the gate's other input
spare_7_aoi22,A2,net6302,eco6_take_held,xfer_ack rises only when neither reset holds off the take
_059788_,A,_003629_,eco6_request_off,the take sees no request while apb_in_reset is high
