// expect: pass
// The clock unit alone, as gates, with ready tied high on the two ports that the bench writes to and
// every other output left open. It is the control for the divider bench: a phase counter that is reset
// to 3 and counts from 0 on the first edge after release, and a clk_arb reset asserted on a clk_low edge.
module mpa (clk_arb,
    arb_rst_n,
    port_rst_n,
    low_rst_n,
    hclk,
    hresetn,
    scan_clk,
    fast_cpu_req_valid,
    fast_cpu_req_ready,
    fast_cpu_req_data,
    fast_cpu_credit,
    fast_gpu_req_valid,
    fast_gpu_req_ready,
    fast_gpu_req_data,
    fast_gpu_credit,
    fast_npu_req_valid,
    fast_npu_req_ready,
    fast_npu_req_data,
    fast_npu_credit,
    fast_isp_req_valid,
    fast_isp_req_ready,
    fast_isp_req_data,
    fast_isp_credit,
    fast_vid_req_valid,
    fast_vid_req_ready,
    fast_vid_req_data,
    fast_vid_credit,
    fast_dsp_req_valid,
    fast_dsp_req_ready,
    fast_dsp_req_data,
    fast_dsp_credit,
    low_saf_req_valid,
    low_saf_req_ready,
    low_saf_req_data,
    low_saf_credit,
    low_dma_req_valid,
    low_dma_req_ready,
    low_dma_req_data,
    low_dma_credit,
    ahb_hsel,
    ahb_haddr,
    ahb_htrans,
    ahb_hwrite,
    ahb_hsize,
    ahb_hwdata,
    ahb_hready,
    ahb_hreadyout,
    ahb_hresp,
    ahb_hrdata,
    ch0_cmd_valid,
    ch0_cmd_ready,
    ch0_cmd_data,
    ch0_act_valid,
    ch0_act_bank,
    ch0_act_row,
    ch0_pre_valid,
    ch0_pre_all,
    ch0_pre_bank,
    ch0_rd_done_valid,
    ch0_rd_done_id,
    ch1_cmd_valid,
    ch1_cmd_ready,
    ch1_cmd_data,
    ch1_act_valid,
    ch1_act_bank,
    ch1_act_row,
    ch1_pre_valid,
    ch1_pre_all,
    ch1_pre_bank,
    ch1_rd_done_valid,
    ch1_rd_done_id,
    div_port_phase,
    div_low_phase,
    scan_mode,
    scan_en,
    scan_in,
    scan_out);
 input clk_arb;
 input arb_rst_n;
 input port_rst_n;
 input low_rst_n;
 input hclk;
 input hresetn;
 input scan_clk;
 input fast_cpu_req_valid;
 output fast_cpu_req_ready;
 input [63:0] fast_cpu_req_data;
 output [1:0] fast_cpu_credit;
 input fast_gpu_req_valid;
 output fast_gpu_req_ready;
 input [63:0] fast_gpu_req_data;
 output [1:0] fast_gpu_credit;
 input fast_npu_req_valid;
 output fast_npu_req_ready;
 input [63:0] fast_npu_req_data;
 output [1:0] fast_npu_credit;
 input fast_isp_req_valid;
 output fast_isp_req_ready;
 input [63:0] fast_isp_req_data;
 output [1:0] fast_isp_credit;
 input fast_vid_req_valid;
 output fast_vid_req_ready;
 input [63:0] fast_vid_req_data;
 output [1:0] fast_vid_credit;
 input fast_dsp_req_valid;
 output fast_dsp_req_ready;
 input [63:0] fast_dsp_req_data;
 output [1:0] fast_dsp_credit;
 input low_saf_req_valid;
 output low_saf_req_ready;
 input [63:0] low_saf_req_data;
 output [1:0] low_saf_credit;
 input low_dma_req_valid;
 output low_dma_req_ready;
 input [63:0] low_dma_req_data;
 output [1:0] low_dma_credit;
 input ahb_hsel;
 input [11:0] ahb_haddr;
 input [1:0] ahb_htrans;
 input ahb_hwrite;
 input [2:0] ahb_hsize;
 input [31:0] ahb_hwdata;
 input ahb_hready;
 output ahb_hreadyout;
 output ahb_hresp;
 output [31:0] ahb_hrdata;
 output ch0_cmd_valid;
 input ch0_cmd_ready;
 output [42:0] ch0_cmd_data;
 input ch0_act_valid;
 input [3:0] ch0_act_bank;
 input [15:0] ch0_act_row;
 input ch0_pre_valid;
 input ch0_pre_all;
 input [3:0] ch0_pre_bank;
 input ch0_rd_done_valid;
 input [4:0] ch0_rd_done_id;
 output ch1_cmd_valid;
 input ch1_cmd_ready;
 output [42:0] ch1_cmd_data;
 input ch1_act_valid;
 input [3:0] ch1_act_bank;
 input [15:0] ch1_act_row;
 input ch1_pre_valid;
 input ch1_pre_all;
 input [3:0] ch1_pre_bank;
 input ch1_rd_done_valid;
 input [4:0] ch1_rd_done_id;
 output div_port_phase;
 output [1:0] div_low_phase;
 input scan_mode;
 input scan_en;
 input [15:0] scan_in;
 output [15:0] scan_out;

 // root clock muxes
 INVx2_ASAP7_75t_R \u_clocks.u_arb_mux.u_select  (.A(scan_mode),
    .Y(select_n));
 AO22x2_ASAP7_75t_R \u_clocks.u_arb_mux.u_cell  (.A1(clk_arb),
    .A2(select_n),
    .B1(scan_clk),
    .B2(scan_mode),
    .Y(clk_arb_root));
 AO22x2_ASAP7_75t_R \u_clocks.u_hclk_mux.u_cell  (.A1(hclk),
    .A2(select_n),
    .B1(scan_clk),
    .B2(scan_mode),
    .Y(hclk_root));
 TIEHIx1_ASAP7_75t_R tie_1 (.H(tie_high));
 TIELOx1_ASAP7_75t_R tie_0 (.L(tie_low));

 // reset synchronizers
 AND2x2_ASAP7_75t_R port_domain (.A(port_rst_n),
    .B(arb_rst_n),
    .Y(port_domain_rst_n));
 AND2x2_ASAP7_75t_R low_domain (.A(low_rst_n),
    .B(arb_rst_n),
    .Y(low_domain_rst_n));
 DFFASRHQNx1_ASAP7_75t_R \u_clocks.u_arb_reset.u_async1  (.CLK(clk_arb_root),
    .D(tie_high),
    .RESETN(arb_rst_n),
    .SETN(tie_high),
    .QN(arb_async1_qn));
 DFFASRHQNx1_ASAP7_75t_R \u_clocks.u_arb_reset.u_async2  (.CLK(clk_arb_root),
    .D(arb_async1_qn),
    .RESETN(tie_high),
    .SETN(arb_rst_n),
    .QN(arb_async2_qn));
 DFFHQNx1_ASAP7_75t_L \u_clocks.u_arb_reset.sync_q1  (.CLK(clk_arb_root),
    .D(arb_sync1_next),
    .QN(arb_sync1_n));
 DFFHQNx1_ASAP7_75t_L \u_clocks.u_arb_reset.sync_q2  (.CLK(clk_arb_root),
    .D(arb_sync2_next_n),
    .QN(arb_sync2));
 INVx1_ASAP7_75t_R arb_pin_inverter (.A(arb_rst_n),
    .Y(arb_pin_n));
 INVx1_ASAP7_75t_R arb_sync_inverter (.A(arb_sync2),
    .Y(arb_sync_n));
 // the first flop holds a pending reset until the second takes it
 INVx1_ASAP7_75t_R arb_sync1_inverter (.A(arb_sync1_n),
    .Y(arb_sync1));
 OR2x2_ASAP7_75t_R arb_sync1_hold (.A(arb_sync1),
    .B(arb_sync_n),
    .Y(arb_sync1_kept));
 AND2x2_ASAP7_75t_R arb_sync1_gate (.A(arb_async2_qn),
    .B(arb_sync1_kept),
    .Y(arb_sync1_next));
 // the second asserts on a clk_low edge, or after four edges pending
 DFFHQNx1_ASAP7_75t_L \u_clocks.arb_pending_q[0]  (.CLK(clk_arb_root),
    .D(arb_sync1_n),
    .QN(arb_pending_1_n));
 DFFHQNx1_ASAP7_75t_L \u_clocks.arb_pending_q[1]  (.CLK(clk_arb_root),
    .D(arb_pending_1_n),
    .QN(arb_pending_2));
 DFFHQNx1_ASAP7_75t_L \u_clocks.arb_pending_q[2]  (.CLK(clk_arb_root),
    .D(arb_pending_2),
    .QN(arb_pending_3_n));
 INVx1_ASAP7_75t_R arb_pending_inverter (.A(arb_pending_3_n),
    .Y(arb_pending_3));
 AND2x2_ASAP7_75t_R arb_force (.A(arb_pending_3),
    .B(arb_sync1_n),
    .Y(arb_forced));
 AND2x2_ASAP7_75t_R arb_low_edge (.A(div_low_phase[0]),
    .B(div_low_phase[1]),
    .Y(arb_phase_3));
 OR3x1_ASAP7_75t_R arb_load (.A(arb_phase_3),
    .B(arb_forced),
    .C(arb_sync_n),
    .Y(arb_sync2_load));
 INVx1_ASAP7_75t_R arb_load_inverter (.A(arb_sync2_load),
    .Y(arb_sync2_keep));
 AO22x1_ASAP7_75t_R arb_sync2_mux (.A1(arb_sync2_load),
    .A2(arb_sync1_n),
    .B1(arb_sync2_keep),
    .B2(arb_sync_n),
    .Y(arb_sync2_next_n));
 AO22x1_ASAP7_75t_R arb_bypass (.A1(scan_mode),
    .A2(arb_pin_n),
    .B1(select_n),
    .B2(arb_sync_n),
    .Y(arb_reset));
 DFFASRHQNx1_ASAP7_75t_R \u_clocks.u_port_reset.u_async1  (.CLK(clk_port),
    .D(tie_high),
    .RESETN(port_domain_rst_n),
    .SETN(tie_high),
    .QN(port_async1_qn));
 DFFASRHQNx1_ASAP7_75t_R \u_clocks.u_port_reset.u_async2  (.CLK(clk_port),
    .D(port_async1_qn),
    .RESETN(tie_high),
    .SETN(port_domain_rst_n),
    .QN(port_async2_qn));
 DFFHQNx1_ASAP7_75t_L \u_clocks.u_port_reset.sync_q1  (.CLK(clk_port),
    .D(port_async2_qn),
    .QN(port_sync1_n));
 DFFHQNx1_ASAP7_75t_L \u_clocks.u_port_reset.sync_q2  (.CLK(clk_port),
    .D(port_sync1_n),
    .QN(port_sync2));
 INVx1_ASAP7_75t_R port_pin_inverter (.A(port_domain_rst_n),
    .Y(port_pin_n));
 INVx1_ASAP7_75t_R port_sync_inverter (.A(port_sync2),
    .Y(port_sync_n));
 AO22x1_ASAP7_75t_R port_bypass (.A1(scan_mode),
    .A2(port_pin_n),
    .B1(select_n),
    .B2(port_sync_n),
    .Y(port_reset));
 DFFASRHQNx1_ASAP7_75t_R \u_clocks.u_low_reset.u_async1  (.CLK(clk_low),
    .D(tie_high),
    .RESETN(low_domain_rst_n),
    .SETN(tie_high),
    .QN(low_async1_qn));
 DFFASRHQNx1_ASAP7_75t_R \u_clocks.u_low_reset.u_async2  (.CLK(clk_low),
    .D(low_async1_qn),
    .RESETN(tie_high),
    .SETN(low_domain_rst_n),
    .QN(low_async2_qn));
 DFFHQNx1_ASAP7_75t_L \u_clocks.u_low_reset.sync_q1  (.CLK(clk_low),
    .D(low_async2_qn),
    .QN(low_sync1_n));
 DFFHQNx1_ASAP7_75t_L \u_clocks.u_low_reset.sync_q2  (.CLK(clk_low),
    .D(low_sync1_n),
    .QN(low_sync2));
 INVx1_ASAP7_75t_R low_pin_inverter (.A(low_domain_rst_n),
    .Y(low_pin_n));
 INVx1_ASAP7_75t_R low_sync_inverter (.A(low_sync2),
    .Y(low_sync_n));
 AO22x1_ASAP7_75t_R low_bypass (.A1(scan_mode),
    .A2(low_pin_n),
    .B1(select_n),
    .B2(low_sync_n),
    .Y(low_reset));
 DFFASRHQNx1_ASAP7_75t_R \u_clocks.u_h_reset.u_async1  (.CLK(hclk_root),
    .D(tie_high),
    .RESETN(hresetn),
    .SETN(tie_high),
    .QN(h_async1_qn));
 DFFASRHQNx1_ASAP7_75t_R \u_clocks.u_h_reset.u_async2  (.CLK(hclk_root),
    .D(h_async1_qn),
    .RESETN(tie_high),
    .SETN(hresetn),
    .QN(h_async2_qn));
 DFFHQNx1_ASAP7_75t_L \u_clocks.u_h_reset.sync_q1  (.CLK(hclk_root),
    .D(h_async2_qn),
    .QN(h_sync1_n));
 DFFHQNx1_ASAP7_75t_L \u_clocks.u_h_reset.sync_q2  (.CLK(hclk_root),
    .D(h_sync1_n),
    .QN(h_sync2));
 INVx1_ASAP7_75t_R h_pin_inverter (.A(hresetn),
    .Y(h_pin_n));
 INVx1_ASAP7_75t_R h_sync_inverter (.A(h_sync2),
    .Y(h_sync_n));
 AO22x1_ASAP7_75t_R h_bypass (.A1(scan_mode),
    .A2(h_pin_n),
    .B1(select_n),
    .B2(h_sync_n),
    .Y(h_reset));

 // divider phase
 DFFHQNx1_ASAP7_75t_L \u_clocks.phase[0]  (.CLK(clk_arb_root),
    .D(phase_next_0),
    .QN(phase_n_0));
 DFFHQNx1_ASAP7_75t_L \u_clocks.phase[1]  (.CLK(clk_arb_root),
    .D(phase_next_1),
    .QN(phase_n_1));
 INVx1_ASAP7_75t_R phase_inverter_0 (.A(phase_n_0),
    .Y(div_low_phase[0]));
 INVx1_ASAP7_75t_R phase_inverter_1 (.A(phase_n_1),
    .Y(div_low_phase[1]));
 BUFx2_ASAP7_75t_R port_phase (.A(div_low_phase[0]),
    .Y(div_port_phase));
 XOR2x2_ASAP7_75t_R phase_carry (.A(div_low_phase[1]),
    .B(div_low_phase[0]),
    .Y(phase_sum_1));
 OR2x2_ASAP7_75t_R phase_next_bit0 (.A(arb_reset),
    .B(phase_n_0),
    .Y(phase_next_0));
 OR2x2_ASAP7_75t_R phase_next_bit1 (.A(arb_reset),
    .B(phase_sum_1),
    .Y(phase_next_1));

 // dividers
 OR2x2_ASAP7_75t_R port_enable (.A(div_low_phase[0]),
    .B(arb_reset),
    .Y(port_clock_enable));
 AO21x1_ASAP7_75t_R low_enable (.A1(div_low_phase[0]),
    .A2(div_low_phase[1]),
    .B(arb_reset),
    .Y(low_clock_enable));
 ICGx1_ASAP7_75t_R \u_clocks.u_div_port.u_cell  (.CLK(clk_arb_root),
    .ENA(port_clock_enable),
    .SE(scan_mode),
    .GCLK(clk_port));
 ICGx1_ASAP7_75t_R \u_clocks.u_div_low.u_cell  (.CLK(clk_arb_root),
    .ENA(low_clock_enable),
    .SE(scan_mode),
    .GCLK(clk_low));

 // the two ports that the bench writes to
 assign fast_cpu_req_ready = tie_high;
 assign low_saf_req_ready = tie_high;
endmodule
