// ---------------------------------------------------------------------------
// drumlin_fpu.v
// Dual-pipe binary64 SIMD multiply-add coprocessor
// ---------------------------------------------------------------------------

module drumlin_fpu #(
  parameter LANES = 4
) (
  input  wire               clk,
  input  wire               rst_n,

  // Issue
  input  wire               iss_valid,
  input  wire [31:0]        iss_instr,
  input  wire               iss_thread,
  output wire [1:0]         iss_credit,

  // Load return
  input  wire               ld_valid,
  input  wire               ld_thread,
  input  wire [511:0]       ld_data,

  // Store bus
  output wire               st_valid,
  output wire               st_thread,
  output wire [511:0]       st_data,
  output wire [63:0]        st_byte_en,
  input  wire               st_ready,

  // Completion
  output wire               cmp_valid,
  output wire               cmp_thread,

  // APB
  input  wire               apb_pclk,
  input  wire               apb_presetn,
  input  wire               apb_psel,
  input  wire               apb_penable,
  input  wire               apb_pwrite,
  input  wire [11:0]        apb_paddr,
  input  wire [31:0]        apb_pwdata,
  output wire [31:0]        apb_prdata,
  output wire               apb_pready,
  output wire               apb_pslverr,

  // Scan
  input  wire               scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [2*LANES-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output wire [2*LANES-1:0] scan_out
);

  localparam LANE_COUNT = 2 * LANES;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  wire core_rst;
  wire apb_rst;
  reg  lane_rst;

  fpu_reset_sync u_core_reset (
    .clk           (clk),
    .reset_n_async (rst_n),
    .reset         (core_rst)
  );

  fpu_reset_sync u_apb_reset (
    .clk           (apb_pclk),
    .reset_n_async (apb_presetn),
    .reset         (apb_rst)
  );

  always @(posedge clk) begin
    lane_rst <= core_rst;
  end

  // ---------------------------------------------------------------------------
  // Issue
  // ---------------------------------------------------------------------------

  wire                    mode_valid;
  wire [1:0]              mode0;
  wire [1:0]              mode1;
  wire [4:0]              flags0;
  wire [4:0]              flags1;
  wire [1:0]              drop;

  wire                    push_valid;
  wire                    push_thread;
  wire [1:0]              push_kind;
  wire                    ret_valid;
  wire                    ret_thread;
  wire [2:0]              ret_slot;
  wire                    release_valid;
  wire [2:0]              release_slot;

  wire                    store_valid;
  wire                    store_thread;
  wire [1:0]              store_kind;
  wire                    store_accepted;

  wire [LANE_COUNT-1:0]   sel_a;
  wire [LANE_COUNT-1:0]   sel_c;

  wire [LANE_COUNT*6-1:0] rd_addr_a;
  wire [LANE_COUNT*6-1:0] rd_addr_b;
  wire [LANE_COUNT*6-1:0] rd_addr_c;
  wire [LANE_COUNT*6-1:0] rd_addr_s;
  wire [LANE_COUNT-1:0]   rd_en_a;
  wire [LANE_COUNT-1:0]   rd_en_b;
  wire [LANE_COUNT-1:0]   rd_en_c;
  wire [LANE_COUNT-1:0]   rd_en_s;
  wire [LANE_COUNT-1:0]   lane_valid;
  wire [LANE_COUNT-1:0]   lane_load;
  wire [2:0]              ld_slot;
  wire [5:0]              wr_addr;
  wire [LANE_COUNT-1:0]   neg_prod;
  wire                    neg_add;
  wire [1:0]              rnd;
  wire [LANE_COUNT*2-1:0] byp_a;
  wire [LANE_COUNT*2-1:0] byp_b;
  wire [LANE_COUNT*2-1:0] byp_c;
  wire [LANE_COUNT-1:0]   lane_store;
  wire [LANE_COUNT*5-1:0] lane_flags;

  fpu_issue #(
    .LANES (LANES)
  ) u_issue (
    .clk             (clk),
    .rst             (core_rst),
    .iss_valid       (iss_valid),
    .iss_instr       (iss_instr),
    .iss_thread      (iss_thread),
    .iss_credit      (iss_credit),
    .core_mode_valid (mode_valid),
    .core_mode0      (mode0),
    .core_mode1      (mode1),
    .core_flags0     (flags0),
    .core_flags1     (flags1),
    .push_valid      (push_valid),
    .push_thread     (push_thread),
    .push_kind       (push_kind),
    .ret_valid       (ret_valid),
    .ret_thread      (ret_thread),
    .ret_slot        (ret_slot),
    .release_valid   (release_valid),
    .release_slot    (release_slot),
    .store_valid     (store_valid),
    .store_thread    (store_thread),
    .store_kind      (store_kind),
    .store_accepted  (store_accepted),
    .sel_a           (sel_a),
    .sel_c           (sel_c),
    .ctl_rd_addr_a   (rd_addr_a),
    .ctl_rd_addr_b   (rd_addr_b),
    .ctl_rd_addr_c   (rd_addr_c),
    .ctl_rd_addr_s   (rd_addr_s),
    .ctl_rd_en_a     (rd_en_a),
    .ctl_rd_en_b     (rd_en_b),
    .ctl_rd_en_c     (rd_en_c),
    .ctl_rd_en_s     (rd_en_s),
    .ctl_valid       (lane_valid),
    .ctl_load        (lane_load),
    .ctl_ld_slot     (ld_slot),
    .ctl_wr_addr     (wr_addr),
    .ctl_neg_prod    (neg_prod),
    .ctl_neg_add     (neg_add),
    .ctl_rnd         (rnd),
    .ctl_byp_a       (byp_a),
    .ctl_byp_b       (byp_b),
    .ctl_byp_c       (byp_c),
    .ctl_store       (lane_store),
    .flg_raised      (lane_flags),
    .cmp_valid       (cmp_valid),
    .cmp_thread      (cmp_thread)
  );

  // ---------------------------------------------------------------------------
  // Load swap
  // ---------------------------------------------------------------------------

  wire [LANE_COUNT-1:0]    lane_ld_valid;
  wire [2:0]               lane_ld_slot;
  wire [LANE_COUNT*64-1:0] lane_ld_data;

  fpu_load #(
    .LANES (LANES)
  ) u_load (
    .clk           (clk),
    .rst           (core_rst),
    .ld_valid      (ld_valid),
    .ld_thread     (ld_thread),
    .ld_data       (ld_data),
    .push_valid    (push_valid),
    .push_thread   (push_thread),
    .push_kind     (push_kind),
    .ret_valid     (ret_valid),
    .ret_thread    (ret_thread),
    .ret_slot      (ret_slot),
    .release_valid (release_valid),
    .release_slot  (release_slot),
    .lane_ld_valid (lane_ld_valid),
    .lane_ld_slot  (lane_ld_slot),
    .lane_ld_data  (lane_ld_data),
    .drop          (drop)
  );

  // ---------------------------------------------------------------------------
  // Store merge
  // ---------------------------------------------------------------------------

  wire [LANE_COUNT*64-1:0] lane_st_data;

  fpu_store #(
    .LANES (LANES)
  ) u_store (
    .clk          (clk),
    .rst          (core_rst),
    .issue_valid  (store_valid),
    .issue_thread (store_thread),
    .issue_kind   (store_kind),
    .lane_st_data (lane_st_data),
    .st_valid     (st_valid),
    .st_thread    (st_thread),
    .st_data      (st_data),
    .st_byte_en   (st_byte_en),
    .st_ready     (st_ready),
    .accepted     (store_accepted)
  );

  // ---------------------------------------------------------------------------
  // Operand crossbar
  // ---------------------------------------------------------------------------

  wire [LANE_COUNT*64-1:0] lane_a_out;
  wire [LANE_COUNT*64-1:0] lane_c_out;
  wire [LANE_COUNT*64-1:0] lane_a_in;
  wire [LANE_COUNT*64-1:0] lane_c_in;

  fpu_crossbar #(
    .LANES (LANES)
  ) u_crossbar (
    .clk        (clk),
    .sel_a      (sel_a),
    .sel_c      (sel_c),
    .lane_a_out (lane_a_out),
    .lane_c_out (lane_c_out),
    .lane_a_in  (lane_a_in),
    .lane_c_in  (lane_c_in)
  );

  // ---------------------------------------------------------------------------
  // APB registers
  // ---------------------------------------------------------------------------

  fpu_apb u_apb (
    .apb_pclk        (apb_pclk),
    .apb_rst         (apb_rst),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk             (clk),
    .rst             (core_rst),
    .core_mode_valid (mode_valid),
    .core_mode0      (mode0),
    .core_mode1      (mode1),
    .core_flags0     (flags0),
    .core_flags1     (flags1),
    .core_drop       (drop)
  );

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  // Lane scan chains are stitched in the layout.
  /* verilator lint_off UNUSEDSIGNAL */
  wire [LANE_COUNT*2-1:0] lane_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  genvar i;
  generate
    for (i = 0; i < LANES; i = i + 1) begin : gen_pair
      localparam SECONDARY_LANE = LANES + i;

      fpu_lane u_primary (
        .clk           (clk),
        .rst           (lane_rst),
        .ctl_rd_addr_a (rd_addr_a[6*i +: 6]),
        .ctl_rd_addr_b (rd_addr_b[6*i +: 6]),
        .ctl_rd_addr_c (rd_addr_c[6*i +: 6]),
        .ctl_rd_addr_s (rd_addr_s[6*i +: 6]),
        .ctl_rd_en_a   (rd_en_a[i]),
        .ctl_rd_en_b   (rd_en_b[i]),
        .ctl_rd_en_c   (rd_en_c[i]),
        .ctl_rd_en_s   (rd_en_s[i]),
        .ctl_valid     (lane_valid[i]),
        .ctl_load      (lane_load[i]),
        .ctl_ld_slot   (ld_slot),
        .ctl_wr_addr   (wr_addr),
        .ctl_neg_prod  (neg_prod[i]),
        .ctl_neg_add   (neg_add),
        .ctl_rnd       (rnd),
        .ctl_byp_a     (byp_a[2*i +: 2]),
        .ctl_byp_b     (byp_b[2*i +: 2]),
        .ctl_byp_c     (byp_c[2*i +: 2]),
        .ctl_store     (lane_store[i]),
        .xop_a_out     (lane_a_out[64*i +: 64]),
        .xop_c_out     (lane_c_out[64*i +: 64]),
        .xop_a_in      (lane_a_in[64*i +: 64]),
        .xop_c_in      (lane_c_in[64*i +: 64]),
        .ld_valid      (lane_ld_valid[i]),
        .ld_slot       (lane_ld_slot),
        .ld_data       (lane_ld_data[64*i +: 64]),
        .st_data       (lane_st_data[64*i +: 64]),
        .flg_raised    (lane_flags[5*i +: 5]),
        .scan_en       (scan_en),
        .scan_in       (2'b00),
        .scan_out      (lane_scan_out[2*i +: 2])
      );

      fpu_lane u_secondary (
        .clk           (clk),
        .rst           (lane_rst),
        .ctl_rd_addr_a (rd_addr_a[6*SECONDARY_LANE +: 6]),
        .ctl_rd_addr_b (rd_addr_b[6*SECONDARY_LANE +: 6]),
        .ctl_rd_addr_c (rd_addr_c[6*SECONDARY_LANE +: 6]),
        .ctl_rd_addr_s (rd_addr_s[6*SECONDARY_LANE +: 6]),
        .ctl_rd_en_a   (rd_en_a[SECONDARY_LANE]),
        .ctl_rd_en_b   (rd_en_b[SECONDARY_LANE]),
        .ctl_rd_en_c   (rd_en_c[SECONDARY_LANE]),
        .ctl_rd_en_s   (rd_en_s[SECONDARY_LANE]),
        .ctl_valid     (lane_valid[SECONDARY_LANE]),
        .ctl_load      (lane_load[SECONDARY_LANE]),
        .ctl_ld_slot   (ld_slot),
        .ctl_wr_addr   (wr_addr),
        .ctl_neg_prod  (neg_prod[SECONDARY_LANE]),
        .ctl_neg_add   (neg_add),
        .ctl_rnd       (rnd),
        .ctl_byp_a     (byp_a[2*SECONDARY_LANE +: 2]),
        .ctl_byp_b     (byp_b[2*SECONDARY_LANE +: 2]),
        .ctl_byp_c     (byp_c[2*SECONDARY_LANE +: 2]),
        .ctl_store     (lane_store[SECONDARY_LANE]),
        .xop_a_out     (lane_a_out[64*SECONDARY_LANE +: 64]),
        .xop_c_out     (lane_c_out[64*SECONDARY_LANE +: 64]),
        .xop_a_in      (lane_a_in[64*SECONDARY_LANE +: 64]),
        .xop_c_in      (lane_c_in[64*SECONDARY_LANE +: 64]),
        .ld_valid      (lane_ld_valid[SECONDARY_LANE]),
        .ld_slot       (lane_ld_slot),
        .ld_data       (lane_ld_data[64*SECONDARY_LANE +: 64]),
        .st_data       (lane_st_data[64*SECONDARY_LANE +: 64]),
        .flg_raised    (lane_flags[5*SECONDARY_LANE +: 5]),
        .scan_en       (scan_en),
        .scan_in       (2'b00),
        .scan_out      (lane_scan_out[2*SECONDARY_LANE +: 2])
      );
    end
  endgenerate

  assign scan_out = {LANE_COUNT{1'b0}};

endmodule
