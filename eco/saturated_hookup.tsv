# ---------------------------------------------------------------------------
# saturated_hookup.tsv : ports of the ECO modules on the release 1.0 layout
# ---------------------------------------------------------------------------
#
# instance                port              kind      object
#
# value: the register's true output; enable: the clock gate's enable pin;
# d_input: the net on the register's D pin; d_pin: the register's D pin;
# shared: a net between the kept modules; leaf: the clock net on the
# register's CLK pin

u_update.u_clamp_event    -                 module    ae_clamp_event
u_update.u_clamp_event    write_clk         leaf      u_update.push_addr_q[0]
u_update.u_clamp_event    push_taken        enable    u_tap_port.u_word_gate
u_update.u_clamp_event    sum_top[23]       value     u_update.sum_q[23]
u_update.u_clamp_event    sum_top[24]       value     u_update.sum_q[24]
u_update.u_clamp_event    sum_top[25]       value     u_update.sum_q[25]
u_update.u_clamp_event    sum_top[26]       value     u_update.sum_q[26]
u_update.u_clamp_event    sum_top[27]       value     u_update.sum_q[27]
u_update.u_clamp_event    sum_top[28]       value     u_update.sum_q[28]
u_update.u_clamp_event    sum_top[29]       value     u_update.sum_q[29]
u_update.u_clamp_event    sum_top[30]       value     u_update.sum_q[30]
u_update.u_clamp_event    sum_top[31]       value     u_update.sum_q[31]
u_update.u_clamp_event    sum_top[32]       value     u_update.sum_q[32]
u_update.u_clamp_event    clamped           shared    clamped

u_regs.u_saturated        -                 module    ae_saturated
u_regs.u_saturated        clk               leaf      u_regs.apb_req_q
u_regs.u_saturated        rst               value     u_core_reset.g_stretch.reset_q
u_regs.u_saturated        clamped           shared    clamped
u_regs.u_saturated        clamped_lane[0]   value     u_update.lane_q[0]
u_regs.u_saturated        clamped_lane[1]   value     u_update.lane_q[1]
u_regs.u_saturated        clamped_lane[2]   value     u_update.lane_q[2]
u_regs.u_saturated        bus_req           value     u_apb_bridge.bus_req_q
u_regs.u_saturated        bus_write         value     u_apb_bridge.bus_write_q
u_regs.u_saturated        bus_word[0]       value     u_apb_bridge.bus_addr_q[0]
u_regs.u_saturated        bus_word[1]       value     u_apb_bridge.bus_addr_q[1]
u_regs.u_saturated        bus_word[2]       value     u_apb_bridge.bus_addr_q[2]
u_regs.u_saturated        bus_word[3]       value     u_apb_bridge.bus_addr_q[3]
u_regs.u_saturated        bus_word[4]       value     u_apb_bridge.bus_addr_q[4]
u_regs.u_saturated        bus_word[5]       value     u_apb_bridge.bus_addr_q[5]
u_regs.u_saturated        bus_word[6]       value     u_apb_bridge.bus_addr_q[6]
u_regs.u_saturated        bus_word[7]       value     u_apb_bridge.bus_addr_q[7]
u_regs.u_saturated        bus_word[8]       value     u_apb_bridge.bus_addr_q[8]
u_regs.u_saturated        bus_word[9]       value     u_apb_bridge.bus_addr_q[9]
u_regs.u_saturated        bus_wdata[0]      value     u_apb_bridge.bus_wdata_q[0]
u_regs.u_saturated        bus_wdata[1]      value     u_apb_bridge.bus_wdata_q[1]
u_regs.u_saturated        bus_wdata[2]      value     u_apb_bridge.bus_wdata_q[2]
u_regs.u_saturated        bus_wdata[3]      value     u_apb_bridge.bus_wdata_q[3]
u_regs.u_saturated        bus_wdata[4]      value     u_apb_bridge.bus_wdata_q[4]
u_regs.u_saturated        bus_wdata[5]      value     u_apb_bridge.bus_wdata_q[5]
u_regs.u_saturated        bus_wdata[6]      value     u_apb_bridge.bus_wdata_q[6]
u_regs.u_saturated        bus_wdata[7]      value     u_apb_bridge.bus_wdata_q[7]
u_regs.u_saturated        bus_strb          value     u_apb_bridge.bus_strb_q[0]
u_regs.u_saturated        store_busy        value     u_regs.apb_req_q
u_regs.u_saturated        rdata_base[0]     d_input   u_regs.rdata_q[0]
u_regs.u_saturated        rdata_base[1]     d_input   u_regs.rdata_q[1]
u_regs.u_saturated        rdata_base[2]     d_input   u_regs.rdata_q[2]
u_regs.u_saturated        rdata_base[3]     d_input   u_regs.rdata_q[3]
u_regs.u_saturated        rdata_base[4]     d_input   u_regs.rdata_q[4]
u_regs.u_saturated        rdata_base[5]     d_input   u_regs.rdata_q[5]
u_regs.u_saturated        rdata_base[6]     d_input   u_regs.rdata_q[6]
u_regs.u_saturated        rdata_base[7]     d_input   u_regs.rdata_q[7]
u_regs.u_saturated        err_base          d_input   u_regs.err_q
u_regs.u_saturated        rdata_next[0]     d_pin     u_regs.rdata_q[0]
u_regs.u_saturated        rdata_next[1]     d_pin     u_regs.rdata_q[1]
u_regs.u_saturated        rdata_next[2]     d_pin     u_regs.rdata_q[2]
u_regs.u_saturated        rdata_next[3]     d_pin     u_regs.rdata_q[3]
u_regs.u_saturated        rdata_next[4]     d_pin     u_regs.rdata_q[4]
u_regs.u_saturated        rdata_next[5]     d_pin     u_regs.rdata_q[5]
u_regs.u_saturated        rdata_next[6]     d_pin     u_regs.rdata_q[6]
u_regs.u_saturated        rdata_next[7]     d_pin     u_regs.rdata_q[7]
u_regs.u_saturated        err_next          d_pin     u_regs.err_q
