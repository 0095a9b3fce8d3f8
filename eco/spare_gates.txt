# The 2.1 patch on the 2.0 netlist, gate by gate on the spare masters.
# gate NAME MASTER PIN=SIGNAL ...   a spare gate; Y names its new net eco2_NAME
# load INSTANCE/PIN SIGNAL          a 2.0 pin that takes a new net
# bypass PORT                       the output port moves from the buffer after its port buffer onto
#                                   the port buffer's output
# A signal is a new net (eco2_NAME), port:NAME for the net behind an input port's buffer, or
# pin:INSTANCE/PIN for the net on a pin of the 2.0 netlist.

# SIZE CHECK OF THE ADDRESS PHASE
# 2.0 flagged every size but a word, and haddr[1:0] other than 0, in the OR tree of the unmapped
# decode. size_bad takes their place: neither an aligned word nor an aligned narrow read.
gate write_low  INVx1   A=port:hwrite
gate wide       NAND2x1 A=eco2_write_low B=pin:u_control.u_ahb_registers._117_/Y
gate narrow_ok  AOI21x1 A1=port:hsize[0] A2=port:haddr[0] B=eco2_wide
gate offset_low NOR2x1  A=port:haddr[0] B=port:haddr[1]
gate word_size  NOR2x1  A=pin:u_control.u_ahb_registers._117_/Y B=port:hsize[0]
gate size_bad   AOI21x1 A1=eco2_offset_low A2=eco2_word_size B=eco2_narrow_ok

load u_control.u_ahb_registers._118_/C eco2_size_bad
load u_control.u_ahb_registers._118_/D eco2_size_bad
load u_control.u_ahb_registers._110_/B eco2_size_bad
load u_control.u_ahb_registers._110_/E eco2_size_bad

# ID BIT 0
# hrdata[0] also goes high while read_select holds READ_ID (3'b001). The read_select flops have
# inverted outputs only.
gate id_other   NAND2x1 A=pin:u_control.u_ahb_registers.read_select[2]$_SDFFE_PP0P_/QN B=pin:u_control.u_ahb_registers.read_select[1]$_SDFFE_PP0P_/QN
gate id_bit     OAI21x1 A1=eco2_id_other A2=pin:u_control.u_ahb_registers.read_select[0]$_SDFFE_PP0P_/QN B=pin:_3122_/A

load output629/A eco2_id_bit

# NORTH OUTPUTS
# The hold repair of 2.0 put a buffer between the port buffer and the pin of these outputs, which
# then took most of their setup margin at the top. They keep over 30 ps of hold at FF without it.
bypass pu_neutral_data[3]
bypass pu_neutral_data[6]
bypass pu_neutral_data[8]
bypass pu_neutral_data[9]
bypass pu_neutral_data[16]
bypass pu_neutral_data[22]
bypass pu_neutral_data[24]
bypass pu_neutral_data[25]
bypass pu_neutral_data[27]
bypass pu_neutral_data[28]
bypass pu_neutral_data[29]
bypass pu_neutral_data[30]
bypass pu_neutral_data[31]
bypass pu_neutral_data[32]
bypass pu_neutral_data[33]
bypass pu_neutral_data[34]
