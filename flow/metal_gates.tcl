# NETS OF THE AREA DERIVATIVE
# The change taps these nets of the routed sae_compact netlist. Each is named by what it carries.
set reset_reg_n _041637_              ;# register-side reset released (reg_rst_n synchronized)
set reset_reg net5473                 ;# its complement
set csr_we net3898                    ;# csr_we after its input buffer
set csr_wdata_0 net3866               ;# csr_wdata[0] after its input buffer
set address_0 net3853                 ;# csr_addr[0] after its input buffer
set address_1_n _018154_              ;# csr_addr[1] inverted
set address_2 net3857                 ;# csr_addr[2] after its input buffer
set address_3_n _018156_              ;# csr_addr[3] inverted
set address_high_n _018488_           ;# csr_addr[11:4] != 0
set address_capability_n _018588_     ;# csr_addr != ADDR_CAPABILITY
set register_load_n _044955_          ;# !(register-side reset released, access and no window read)
set pending_next _052965_             ;# cfg_pending's next state
set read_0_next _056824_              ;# csr_rdata[0]'s next state
set read_13_next _056497_             ;# csr_rdata[13]'s next state
set cfg_send net1580                  ;# cfg_send: the held bus loads
set cfg_send_n net1581                ;# its complement
set cfg_arrived _056067_              ;# cfg_arrived: the core copy loads
set cfg_arrived_n net1560             ;# its complement
set snap_load net1568                 ;# the settings snapshot loads when a frame's first sof is seen at the port
set snap_load_n _045791_              ;# its complement
set snap_have net127                  ;# frame_ctrl's snapshot taken
set snap_have_n _010518_              ;# its complement (the flop's QN)
set reset_core_n net3575              ;# core-side reset released (frame_ctrl's rst_n)
set descriptor_load {_045777_ _045778_ _053190_ _053222_}   ;# enable of descriptor k's clock gate, load | !rst_n
set tag_0_n _000859_                  ;# peak fit: tag[0] of the sector under fit, inverted (the flop's QN)
set tag_1_n _000860_                  ;# tag[1], inverted (the flop's QN)
set edge_radial_n _015996_            ;# neither best_i == 0 nor best_i == 31
set edge_tangential_n _015998_        ;# neither best_j == 0 nor best_j == 6
set flags _027270_                    ;# state == FLAGS
set flags_n _027271_                  ;# its complement
set low_n _010498_                    ;# low's QN
set weak_n _010495_                   ;# weak_sector's QN
set low_next_cell _104685_            ;# low's next state: A1 & A2 & A3 | B1 & B2, with B1 low and B2 !FLAGS
set weak_next_cell _099293_           ;# weak_sector's hold gate: A1 & A2 & A3 | B1 & B2 & B3 | C1 & C2, with C1 weak_sector and C2 !FLAGS

# PEAK FIT
# Listed first, because these gates sit beside the slowest paths and so take the nearest spares.
# The tag flops also select the sector's floor level, on the slowest path of the peak fit. Each takes one
# more load, an inverter beside it, and the copies serve the descriptor select.
statement {assign edge_low = desc_control[tag] & (edge_radial | edge_tangential);}
spare tag_0_copy INVx2 - A $tag_0_n Y tag_0_copy
near tag_0_copy $tag_0_n
spare tag_0_copy_n INVx4 - A tag_0_copy Y tag_0_copy_n
spare tag_1_copy INVx2 - A $tag_1_n Y tag_1_copy
near tag_1_copy $tag_1_n
spare tag_1_copy_n INVx4 - A tag_1_copy Y tag_1_copy_n
spare edge_control_01 OAI22x1 - A1 tag_0_copy A2 [qn desc_control_0] B1 tag_0_copy_n B2 [qn desc_control_1] Y edge_control_01
spare edge_control_23 OAI22x1 - A1 tag_0_copy A2 [qn desc_control_2] B1 tag_0_copy_n B2 [qn desc_control_3] Y edge_control_23
spare edge_control_n AOI22x1 - A1 tag_1_copy A2 edge_control_23 B1 tag_1_copy_n B2 edge_control_01 Y edge_control_n
spare edge_control INVx2 - A edge_control_n Y edge_control
spare edge NAND2x1 - A $edge_radial_n B $edge_tangential_n Y edge
spare edge_low_n NAND2x1 - A edge_control B edge Y edge_low_n

# The floor comparison is on the slowest path into low and weak_sector, so the edge term joins them through
# the hold terms of their next-state gates instead: each hold term becomes FLAGS ? edge_low : the register,
# which leaves the comparison's path as it was.
statement {low <= positive_score < floor_level || edge_low; weak_sector <= flat || positive_score == 15'd0 || positive_score < floor_level || edge_low;}
spare low_hold OAI22x1 - A1 $flags A2 $low_n B1 $flags_n B2 edge_low_n Y low_hold
spare weak_hold OAI22x1 - A1 $flags A2 $weak_n B1 $flags_n B2 edge_low_n Y weak_hold
move $low_next_cell B1 low_hold
move $low_next_cell B2 low_hold
move $weak_next_cell C1 weak_hold
move $weak_next_cell C2 weak_hold

# CONTROL, REGISTER SIDE
# The register load is taken inverted, and it enters each term at its last gate. Its path starts at the
# reset pin, through the synchronizer's clear, and must settle within one core period.
statement {if (!reg_rst_n) control <= 1'b0; else if (register_write && csr_addr == ADDR_CONTROL) control <= csr_wdata[0];}
spare control SDFHx1 reg_clk D control_next
spare address_control_low NOR2x1 - A $address_3_n B $address_2 Y address_control_low
spare address_10 NOR2x1 - A $address_1_n B $address_0 Y address_10
spare address_control_n NAND2x1 - A address_control_low B address_10 Y address_control_n
spare address_match NOR2x1 - A $address_high_n B address_control_n Y address_match
spare address_match_n INVx2 - A address_match Y address_match_n
spare control_read NOR2x1 - A $register_load_n B address_match_n Y control_read
spare write_match_n NAND2x1 - A address_match B $csr_we Y write_match_n
spare control_write NOR2x1 - A $register_load_n B write_match_n Y control_write
spare control_write_n INVx2 - A control_write Y control_write_n
spare control_value INVx2 - A [qn control] Y control_value
spare control_next_n AOI22x1 - A1 control_write A2 $csr_wdata_0 B1 control_write_n B2 control_value Y control_next_n
spare control_next NOR2x1 - A control_next_n B $reset_reg Y control_next

statement {assign config_write = register_write && (csr_addr >= ADDR_SECTORS && csr_addr <= ADDR_FLOOR || csr_addr == ADDR_CONTROL);}
spare pending_or_n NOR2x1 - A $pending_next B control_write Y pending_or_n
spare pending_or INVx2 - A pending_or_n Y pending_or
move {u_csr.cfg_pending$_SDFFE_PP1P_} D pending_or

statement {if (cfg_send) held_control <= control;}
spare held_control SDFHx1 reg_clk D held_control_next
spare held_control_next AOI22x1 - A1 $cfg_send_n A2 [qn held_control] B1 $cfg_send B2 [qn control] Y held_control_next

statement {ADDR_CONTROL: register_value = {31'd0, control};}
spare control_read_value_n NAND2x1 - A control_read B control_value Y control_read_value_n
spare read_0_next_n INVx2 - A $read_0_next Y read_0_next_n
spare read_0_value NAND2x1 - A read_0_next_n B control_read_value_n Y read_0_value
move {u_csr.csr_rdata[0]$_SDFFE_PP0P_} D read_0_value

statement {localparam logic [31:0] CAPABILITY = {16'h5AE0, 3'd1, 5'd16, 3'd0, 5'(LANES)};}
spare capability_read NOR2x1 - A $address_capability_n B $register_load_n Y capability_read
spare read_13_value_n NOR2x1 - A $read_13_next B capability_read Y read_13_value_n
spare read_13_value INVx2 - A read_13_value_n Y read_13_value
move {u_csr.csr_rdata[13]$_SDFFE_PP0P_} D read_13_value

# CONTROL, CORE SIDE
statement {if (cfg_arrived) cfg_control <= held_control;}
spare cfg_control SDFHx1 core_clk D cfg_control_next
spare cfg_control_next OAI22x1 - A1 $cfg_arrived A2 [qn cfg_control] B1 $cfg_arrived_n B2 [qn held_control] Y cfg_control_next

statement {if ((first_a | first_b | snap_want) & cfg_loaded & !capture) snap_control <= cfg_control;}
spare snap_control SDFHx1 core_clk D snap_control_next
spare snap_control_next OAI22x1 - A1 $snap_load A2 [qn snap_control] B1 $snap_load_n B2 [qn cfg_control] Y snap_control_next

# The core reset enters at the NAND2: each descriptor's load is high during the reset, so its copy then
# takes 0.
statement {assign settings_control = snap_have ? snap_control : cfg_control;}
spare settings_control OAI22x1 - A1 $snap_have_n A2 [qn snap_control] B1 $snap_have B2 [qn cfg_control] Y settings_control
spare settings_control_n NAND2x1 - A settings_control B $reset_core_n Y settings_control_n

foreach k {0 1 2 3} {
    set load [lindex $descriptor_load $k]
    statement "if (!rst_n) desc_control\[$k\] <= 1'b0; else if (load) desc_control\[$k\] <= settings_control;"
    spare desc_control_$k SDFHx1 core_clk D desc_control_${k}_next
    spare desc_load_${k}_n INVx2 - A $load Y desc_load_${k}_n
    spare desc_control_${k}_next AOI22x1 - A1 $load A2 settings_control_n B1 desc_load_${k}_n B2 [qn desc_control_$k] Y desc_control_${k}_next
}
