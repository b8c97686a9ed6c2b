# NETS OF THE AREA DERIVATIVE
# The change taps these nets of the routed sae_compact netlist. Each is named by what it carries.
set reset_reg_n _020189_              ;# register-side reset released (reg_rst_n synchronized)
set reset_reg net781                  ;# its complement
set csr_we net3570                    ;# csr_we after its input buffer
set csr_wdata_0 net3538               ;# csr_wdata[0] after its input buffer
set address_2 net3529                 ;# csr_addr[2] after its input buffer
set address_3_n _019668_              ;# csr_addr[3] inverted
set address_10 _020213_               ;# csr_addr[1:0] == 2'b10
set address_high_zero _020203_        ;# csr_addr[11:4] == 0
set address_capability _020236_       ;# csr_addr == ADDR_CAPABILITY
set register_load _020239_            ;# register-side reset released, access and no window read
set pending_next _047175_             ;# cfg_pending's next state
set read_0_next _046025_              ;# csr_rdata[0]'s next state
set read_13_next _046481_             ;# csr_rdata[13]'s next state
set cfg_send net4962                  ;# cfg_send: the held bus loads
set cfg_send_n net4961                ;# its complement
set cfg_arrived net1405               ;# cfg_arrived: the core copy loads
set cfg_arrived_n net1406             ;# its complement
set snap_load net3518                 ;# the settings snapshot loads at a frame's first sof
set snap_load_n net4963               ;# its complement
set snap_reset_n net1199              ;# !(rst_n & snap_have): frame_ctrl's reset or the snapshot not taken
set live_reset_n net4003              ;# !(rst_n & !snap_have): frame_ctrl's reset or the snapshot taken
set descriptor_load {_042894_ _042895_ _042896_ _042897_}   ;# enable of descriptor k's clock gate, load | !rst_n
set tag_0_n _000859_                  ;# peak fit: tag[0] of the sector under fit, inverted (the flop's QN)
set tag_1_n _000860_                  ;# tag[1], inverted (the flop's QN)
set edge_radial_n _015606_            ;# neither best_i == 0 nor best_i == 31
set edge_tangential_n _015608_        ;# neither best_j == 0 nor best_j == 6
set flags net828                      ;# state == FLAGS
set flags_n _014920_                  ;# its complement
set low_n _010494_                    ;# low's QN
set weak_n _010491_                   ;# weak_sector's QN
set low_next_cell _091115_            ;# low's next state: A1 & A2 & A3 | B1 & B2, with B1 low and B2 !FLAGS
set weak_next_cell _091116_           ;# weak_sector's: A1 & A2 & A3 | B1 & B2 & B3 | C1 & C2, with C1 !FLAGS and C2 weak_sector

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
statement {if (!reg_rst_n) control <= 1'b0; else if (register_write && csr_addr == ADDR_CONTROL) control <= csr_wdata[0];}
spare control SDFHx1 reg_clk D control_next
spare address_control_low NOR2x1 - A $address_3_n B $address_2 Y address_control_low
spare address_control_n NAND2x1 - A address_control_low B $address_10 Y address_control_n
spare load_high_n NAND2x1 - A $register_load B $address_high_zero Y load_high_n
spare control_read NOR2x1 - A load_high_n B address_control_n Y control_read
spare control_write_n NAND2x1 - A control_read B $csr_we Y control_write_n
spare control_write INVx2 - A control_write_n Y control_write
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
spare capability_read_n NAND2x1 - A $address_capability B $register_load Y capability_read_n
spare read_13_next_n INVx2 - A $read_13_next Y read_13_next_n
spare read_13_value NAND2x1 - A read_13_next_n B capability_read_n Y read_13_value
move {u_csr.csr_rdata[13]$_SDFFE_PP0P_} D read_13_value

# CONTROL, CORE SIDE
statement {if (cfg_arrived) cfg_control <= held_control;}
spare cfg_control SDFHx1 core_clk D cfg_control_next
spare cfg_control_next OAI22x1 - A1 $cfg_arrived A2 [qn cfg_control] B1 $cfg_arrived_n B2 [qn held_control] Y cfg_control_next

statement {if ((first_a | first_b | snap_want) & cfg_loaded & !capture) snap_control <= cfg_control;}
spare snap_control SDFHx1 core_clk D snap_control_next
spare snap_control_next OAI22x1 - A1 $snap_load A2 [qn snap_control] B1 $snap_load_n B2 [qn cfg_control] Y snap_control_next

statement {assign settings_control = snap_have ? snap_control : cfg_control;}
spare settings_control OAI22x1 - A1 $snap_reset_n A2 [qn snap_control] B1 $live_reset_n B2 [qn cfg_control] Y settings_control
spare settings_control_n INVx2 - A settings_control Y settings_control_n

foreach k {0 1 2 3} {
    set load [lindex $descriptor_load $k]
    statement "if (!rst_n) desc_control\[$k\] <= 1'b0; else if (load) desc_control\[$k\] <= settings_control;"
    spare desc_control_$k SDFHx1 core_clk D desc_control_${k}_next
    spare desc_load_${k}_n INVx2 - A $load Y desc_load_${k}_n
    spare desc_control_${k}_next AOI22x1 - A1 $load A2 settings_control_n B1 desc_load_${k}_n B2 [qn desc_control_$k] Y desc_control_${k}_next
}
