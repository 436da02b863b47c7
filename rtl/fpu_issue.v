// ---------------------------------------------------------------------------
// fpu_issue.v
// Issue, hazard tracking, credits and completion
// ---------------------------------------------------------------------------

module fpu_issue #(
  parameter LANES = 4
) (
  input  wire                   clk,
  input  wire                   rst,

  // Core issue port
  input  wire                   iss_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  wire [31:0]            iss_instr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  wire                   iss_thread,
  output wire [1:0]             iss_credit,

  // Rounding modes from the APB registers
  input  wire                   core_mode_valid,
  input  wire [1:0]             core_mode0,
  input  wire [1:0]             core_mode1,
  output wire [4:0]             core_flags0,
  output wire [4:0]             core_flags1,

  // Load swap
  output wire                   push_valid,
  output wire                   push_thread,
  output wire [1:0]             push_kind,
  input  wire                   ret_valid,
  input  wire                   ret_thread,
  input  wire [2:0]             ret_slot,
  output wire                   release_valid,
  output wire [2:0]             release_slot,

  // Store merge
  output reg                    store_valid,
  output reg                    store_thread,
  output reg  [1:0]             store_kind,
  input  wire                   store_accepted,

  // Crossbar
  output wire [2*LANES-1:0]     sel_a,
  output wire [2*LANES-1:0]     sel_c,

  // Lane controls
  output wire [2*LANES*6-1:0]   ctl_rd_addr_a,
  output wire [2*LANES*6-1:0]   ctl_rd_addr_b,
  output wire [2*LANES*6-1:0]   ctl_rd_addr_c,
  output wire [2*LANES*6-1:0]   ctl_rd_addr_s,
  output wire [2*LANES-1:0]     ctl_rd_en_a,
  output wire [2*LANES-1:0]     ctl_rd_en_b,
  output wire [2*LANES-1:0]     ctl_rd_en_c,
  output wire [2*LANES-1:0]     ctl_rd_en_s,
  output wire [2*LANES-1:0]     ctl_valid,
  output wire [2*LANES-1:0]     ctl_load,
  output reg  [2:0]             ctl_ld_slot,
  output reg  [5:0]             ctl_wr_addr,
  output wire [2*LANES-1:0]     ctl_neg_prod,
  output reg                    ctl_neg_add,
  output reg  [1:0]             ctl_rnd,
  output wire [2*LANES*2-1:0]   ctl_byp_a,
  output wire [2*LANES*2-1:0]   ctl_byp_b,
  output wire [2*LANES*2-1:0]   ctl_byp_c,
  output wire [2*LANES-1:0]     ctl_store,
  input  wire [2*LANES*5-1:0]   flg_raised,

  // Completion
  output reg                    cmp_valid,
  output reg                    cmp_thread
);

  localparam LANE_COUNT = 2 * LANES;

  // ---------------------------------------------------------------------------
  // IN registers
  // ---------------------------------------------------------------------------

  // The free bits 22:20 are not kept.
  reg        in_valid;
  reg        in_thread;
  reg [28:0] in_instr;

  always @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= iss_valid;
    end
  end

  always @(posedge clk) begin
    in_thread <= iss_thread;
    in_instr  <= {iss_instr[31:23], iss_instr[19:0]};
  end

  // ---------------------------------------------------------------------------
  // Predecode
  // ---------------------------------------------------------------------------

  // Bits 19:0 keep the register fields of the instruction (T or S, A, B, C).
  localparam MULADD            = 20;
  localparam LOAD              = 21;
  localparam STORE             = 22;
  localparam PRIMARY           = 23;
  localparam SECONDARY         = 24;
  localparam NEG_PRIMARY       = 25;
  localparam NEG_SECONDARY     = 26;
  localparam NEG_ADD           = 27;
  localparam CROSS_A_PRIMARY   = 28;
  localparam CROSS_A_SECONDARY = 29;
  localparam CROSS_C           = 30;
  localparam KIND              = 31;
  localparam INFO              = 33;

  wire [1:0] instr_class = in_instr[28:27];
  wire [2:0] form        = in_instr[26:24];
  wire [1:0] pipes       = in_instr[23:22];
  wire [1:0] kind        = in_instr[26:25];
  wire       neg_prod    = in_instr[21];
  wire       neg_add     = in_instr[20];

  wire is_muladd = (instr_class == 2'd0) && (form < 3'd6) && (pipes != 2'd3);
  wire is_load   = (instr_class == 2'd1);
  wire is_store  = (instr_class == 2'd2);
  wire is_memory = is_load | is_store;

  wire [INFO-1:0] decoded;

  assign decoded[19:0]              = in_instr[19:0];
  assign decoded[MULADD]            = is_muladd;
  assign decoded[LOAD]              = is_load;
  assign decoded[STORE]             = is_store;
  assign decoded[PRIMARY]           = (is_muladd & ~pipes[1]) | (is_memory & (kind != 2'd3));
  assign decoded[SECONDARY]         = (is_muladd & ~pipes[0]) | (is_memory & (kind != 2'd2));
  assign decoded[NEG_PRIMARY]       = neg_prod ^ ((form == 3'd4) | (form == 3'd5));
  assign decoded[NEG_SECONDARY]     = neg_prod;
  assign decoded[NEG_ADD]           = neg_add;
  assign decoded[CROSS_A_PRIMARY]   = is_muladd & ((form == 3'd1) | (form == 3'd3) | (form == 3'd5));
  assign decoded[CROSS_A_SECONDARY] = is_muladd & ((form == 3'd1) | (form == 3'd2));
  assign decoded[CROSS_C]           = is_muladd & (form == 3'd1);
  assign decoded[KIND+1:KIND]       = kind;

  assign push_valid  = in_valid & is_load;
  assign push_thread = in_thread;
  assign push_kind   = kind;

  // ---------------------------------------------------------------------------
  // Per-thread queues, load tracking and hazards
  // ---------------------------------------------------------------------------

  wire [1:0]        issue;
  wire [1:0]        ready;
  wire [1:0]        load_write_slot;
  wire [1:0]        pending;
  wire [1:0]        arrived;
  wire [1:0]        credit_event;
  wire [2*INFO-1:0] candidate;
  wire [2*7-1:0]    open_head;
  wire [2*3-1:0]    arrival_head;
  wire [2*6-1:0]    codes_primary;
  wire [2*6-1:0]    codes_secondary;
  wire [7:0]        recent_primary;
  wire [7:0]        recent_secondary;
  wire [7:0]        recent_thread;
  wire [39:0]       recent_register;
  reg  [2:0]        store_entries;

  // An entry that the bus gave back in the previous cycle is free already.
  wire store_full = (store_entries == 3'd6) & ~store_accepted;

  genvar t;
  generate
    for (t = 0; t < 2; t = t + 1) begin : gen_thread
      wire            in_mine = in_valid & (in_thread == t);
      wire            queue_empty;
      wire [INFO-1:0] queue_head;
      wire            open_empty;
      wire            arrival_empty;
      wire [INFO-1:0] info;
      wire            valid;
      wire            writes_primary;
      wire            writes_secondary;
      wire            blocked;
      wire            open_primary;
      wire            open_secondary;
      wire            busy;
      wire            stall;

      // The IN register is the candidate while the queue is empty. Otherwise,
      // or when it cannot issue at once, it joins the queue.
      fpu_issue_queue #(
        .WIDTH (INFO)
      ) u_queue (
        .clk        (clk),
        .rst        (rst),
        .write      (in_mine),
        .write_data (decoded),
        .push       (in_mine & ~(queue_empty & issue[t])),
        .pop        (issue[t] & ~queue_empty),
        .head       (queue_head),
        .empty      (queue_empty)
      );

      assign valid = queue_empty ? in_mine : 1'b1;
      assign info  = queue_empty ? decoded : queue_head;

      assign candidate[INFO*t +: INFO] = info;

      // Load buffer entries of returns not yet written, in return order
      fpu_issue_queue #(
        .WIDTH (3)
      ) u_arrival (
        .clk        (clk),
        .rst        (rst),
        .write      (ret_valid & (ret_thread == t)),
        .write_data (ret_slot),
        .push       (ret_valid & (ret_thread == t)),
        .pop        (load_write_slot[t] | (issue[t] & info[LOAD] & arrived[t])),
        .head       (arrival_head[3*t +: 3]),
        .empty      (arrival_empty)
      );

      // The head of the arrivals belongs to the oldest load not yet written.
      // No instruction issues while a load-write slot is pending, so at issue
      // that load is the candidate itself.
      assign arrived[t] = ~arrival_empty;
      assign pending[t] = ~open_empty & ~arrival_empty;

      assign writes_primary   = (info[MULADD] | info[LOAD]) & info[PRIMARY];
      assign writes_secondary = (info[MULADD] | info[LOAD]) & info[SECONDARY];

      fpu_hazard #(
        .THREAD (t)
      ) u_hazard (
        .clk              (clk),
        .rst              (rst),
        .recent_primary   (recent_primary),
        .recent_secondary (recent_secondary),
        .recent_thread    (recent_thread),
        .recent_register  (recent_register),
        .fields           (info[19:0]),
        .blocked          (blocked),
        .bypass_primary   (codes_primary[6*t +: 6]),
        .bypass_secondary (codes_secondary[6*t +: 6]),
        .open_primary     (open_primary),
        .open_secondary   (open_secondary),
        .busy             (busy),
        .open_write       (valid & info[LOAD]),
        .open_data        ({info[SECONDARY], info[PRIMARY], info[19:15]}),
        .open_push        (issue[t] & info[LOAD] & ~arrived[t]),
        .open_pop         (load_write_slot[t]),
        .open_head        (open_head[7*t +: 7]),
        .open_empty       (open_empty)
      );

      // Hazard check
      assign stall = (info[MULADD] & blocked)
                   | (writes_primary & open_primary)
                   | (writes_secondary & open_secondary)
                   | (info[STORE] & (busy | store_full));

      assign ready[t] = valid & ~stall;

      assign credit_event[t] = issue[t] & ~info[LOAD];
    end
  endgenerate

  // ---------------------------------------------------------------------------
  // Slot select
  // ---------------------------------------------------------------------------

  reg issue_last;
  reg load_write_last;

  wire load_write        = pending[0] | pending[1];
  wire load_write_thread = pending[1] & (~pending[0] | ~load_write_last);
  wire winner            = ready[1] & (~ready[0] | ~issue_last);
  wire issue_any         = ~load_write & (ready[0] | ready[1]);

  assign load_write_slot[0] = load_write & ~load_write_thread;
  assign load_write_slot[1] = load_write & load_write_thread;
  assign issue[0]           = issue_any & ~winner;
  assign issue[1]           = issue_any & winner;

  always @(posedge clk) begin
    if (rst) begin
      issue_last      <= 1'b0;
      load_write_last <= 1'b0;
    end else begin
      if (issue_any) begin
        issue_last <= winner;
      end
      if (load_write) begin
        load_write_last <= load_write_thread;
      end
    end
  end

  wire [INFO-1:0] chosen      = winner ? candidate[INFO +: INFO] : candidate[0 +: INFO];
  wire            slot_thread = load_write ? load_write_thread : winner;
  wire [6:0]      open_chosen = open_head[7*load_write_thread +: 7];

  wire slot_muladd = issue_any & chosen[MULADD];
  wire slot_store  = issue_any & chosen[STORE];
  wire slot_load   = load_write | (issue_any & chosen[LOAD] & arrived[winner]);

  wire load_primary   = load_write ? open_chosen[5] : chosen[PRIMARY];
  wire load_secondary = load_write ? open_chosen[6] : chosen[SECONDARY];

  // ---------------------------------------------------------------------------
  // DEC registers
  // ---------------------------------------------------------------------------

  reg       dst_muladd;
  reg       dst_load;
  reg       dst_thread;
  reg       valid_primary;
  reg       valid_secondary;
  reg       lane_load_primary;
  reg       lane_load_secondary;
  reg       store_primary;
  reg       store_secondary;
  reg       neg_prod_primary;
  reg       neg_prod_secondary;
  reg       cross_a_primary;
  reg       cross_a_secondary;
  reg       cross_c;

  always @(posedge clk) begin
    if (rst) begin
      dst_muladd          <= 1'b0;
      dst_load            <= 1'b0;
      valid_primary       <= 1'b0;
      valid_secondary     <= 1'b0;
      lane_load_primary   <= 1'b0;
      lane_load_secondary <= 1'b0;
      store_primary       <= 1'b0;
      store_secondary     <= 1'b0;
      store_valid         <= 1'b0;
    end else begin
      dst_muladd          <= slot_muladd;
      dst_load            <= slot_load;
      valid_primary       <= slot_muladd & chosen[PRIMARY];
      valid_secondary     <= slot_muladd & chosen[SECONDARY];
      lane_load_primary   <= slot_load & load_primary;
      lane_load_secondary <= slot_load & load_secondary;
      store_primary       <= slot_store & chosen[PRIMARY];
      store_secondary     <= slot_store & chosen[SECONDARY];
      store_valid         <= slot_store;
    end
  end

  always @(posedge clk) begin
    dst_thread         <= slot_thread;
    ctl_wr_addr        <= {slot_thread, load_write ? open_chosen[4:0] : chosen[19:15]};
    ctl_ld_slot        <= arrival_head[3*slot_thread +: 3];
    ctl_neg_add        <= chosen[NEG_ADD];
    ctl_rnd            <= winner ? core_mode1 : core_mode0;
    neg_prod_primary   <= chosen[NEG_PRIMARY];
    neg_prod_secondary <= chosen[NEG_SECONDARY];
    cross_a_primary    <= chosen[CROSS_A_PRIMARY];
    cross_a_secondary  <= chosen[CROSS_A_SECONDARY];
    cross_c            <= chosen[CROSS_C];
    store_thread       <= winner;
    store_kind         <= chosen[KIND+1:KIND];
  end

  // Read addresses, enables and bypass codes run into the macros and the
  // lanes' select registers, so every lane has its own copy.
  wire [5:0] bypass_primary   = winner ? codes_primary[6 +: 6]   : codes_primary[0 +: 6];
  wire [5:0] bypass_secondary = winner ? codes_secondary[6 +: 6] : codes_secondary[0 +: 6];

  genvar l;
  generate
    for (l = 0; l < LANE_COUNT; l = l + 1) begin : gen_lane
      localparam IS_PRIMARY = (l < LANES);

      reg [5:0] addr_a;
      reg [5:0] addr_b;
      reg [5:0] addr_c;
      reg [5:0] addr_s;
      reg       enable_a;
      reg       enable_b;
      reg       enable_c;
      reg       enable_s;
      reg [1:0] bypass_a;
      reg [1:0] bypass_b;
      reg [1:0] bypass_c;

      always @(posedge clk) begin
        if (rst) begin
          enable_a <= 1'b0;
          enable_b <= 1'b0;
          enable_c <= 1'b0;
          enable_s <= 1'b0;
        end else begin
          enable_a <= slot_muladd;
          enable_b <= slot_muladd;
          enable_c <= slot_muladd;
          enable_s <= slot_store & (IS_PRIMARY ? chosen[PRIMARY] : chosen[SECONDARY]);
        end
      end

      always @(posedge clk) begin
        addr_a   <= {winner, chosen[14:10]};
        addr_b   <= {winner, chosen[9:5]};
        addr_c   <= {winner, chosen[4:0]};
        addr_s   <= {winner, chosen[19:15]};
        bypass_a <= IS_PRIMARY ? bypass_primary[5:4] : bypass_secondary[5:4];
        bypass_b <= IS_PRIMARY ? bypass_primary[3:2] : bypass_secondary[3:2];
        bypass_c <= IS_PRIMARY ? bypass_primary[1:0] : bypass_secondary[1:0];
      end

      assign ctl_rd_addr_a[6*l +: 6] = addr_a;
      assign ctl_rd_addr_b[6*l +: 6] = addr_b;
      assign ctl_rd_addr_c[6*l +: 6] = addr_c;
      assign ctl_rd_addr_s[6*l +: 6] = addr_s;
      assign ctl_rd_en_a[l]          = enable_a;
      assign ctl_rd_en_b[l]          = enable_b;
      assign ctl_rd_en_c[l]          = enable_c;
      assign ctl_rd_en_s[l]          = enable_s;
      assign ctl_byp_a[2*l +: 2]     = bypass_a;
      assign ctl_byp_b[2*l +: 2]     = bypass_b;
      assign ctl_byp_c[2*l +: 2]     = bypass_c;
    end
  endgenerate

  // Controls shared by a pipe
  assign ctl_valid    = {{LANES{valid_secondary}}, {LANES{valid_primary}}};
  assign ctl_load     = {{LANES{lane_load_secondary}}, {LANES{lane_load_primary}}};
  assign ctl_store    = {{LANES{store_secondary}}, {LANES{store_primary}}};
  assign ctl_neg_prod = {{LANES{neg_prod_secondary}}, {LANES{neg_prod_primary}}};
  assign sel_a        = {{LANES{cross_a_secondary}}, {LANES{cross_a_primary}}};
  assign sel_c        = {2*LANES{cross_c}};

  // ---------------------------------------------------------------------------
  // Store entries
  // ---------------------------------------------------------------------------

  // Issue is decided late in DEC, so it only selects between two counts.
  wire [2:0] entries_kept  = store_accepted ? store_entries - 3'd1 : store_entries;
  wire [2:0] entries_added = store_accepted ? store_entries : store_entries + 3'd1;

  always @(posedge clk) begin
    if (rst) begin
      store_entries <= 3'd0;
    end else begin
      store_entries <= slot_store ? entries_added : entries_kept;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot pipeline
  // ---------------------------------------------------------------------------

  // Stages for cycles 3 to 10 (RD to WB) of the slot that was in DST. The
  // writes of DST and the next seven stages are the recent writes that the
  // hazard check compares against.
  localparam DEPTH = 8;

  reg [DEPTH-1:0]     stage_muladd;
  reg [DEPTH-1:0]     stage_load;
  reg [DEPTH-1:0]     stage_thread;
  reg [3*DEPTH-1:0]   stage_slot;
  reg [DEPTH-2:0]     stage_primary;
  reg [DEPTH-2:0]     stage_secondary;
  reg [5*DEPTH-6:0]   stage_register;

  wire dst_primary   = valid_primary | lane_load_primary;
  wire dst_secondary = valid_secondary | lane_load_secondary;

  always @(posedge clk) begin
    if (rst) begin
      stage_muladd    <= {DEPTH{1'b0}};
      stage_load      <= {DEPTH{1'b0}};
      stage_primary   <= {(DEPTH-1){1'b0}};
      stage_secondary <= {(DEPTH-1){1'b0}};
    end else begin
      stage_muladd    <= {stage_muladd[DEPTH-2:0], dst_muladd};
      stage_load      <= {stage_load[DEPTH-2:0], dst_load};
      stage_primary   <= {stage_primary[DEPTH-3:0], dst_primary};
      stage_secondary <= {stage_secondary[DEPTH-3:0], dst_secondary};
    end
  end

  always @(posedge clk) begin
    stage_thread   <= {stage_thread[DEPTH-2:0], dst_thread};
    stage_slot     <= {stage_slot[3*DEPTH-4:0], ctl_ld_slot};
    stage_register <= {stage_register[5*DEPTH-11:0], ctl_wr_addr[4:0]};
  end

  assign recent_primary   = {stage_primary, dst_primary};
  assign recent_secondary = {stage_secondary, dst_secondary};
  assign recent_thread    = {stage_thread[DEPTH-2:0], dst_thread};
  assign recent_register  = {stage_register, ctl_wr_addr[4:0]};

  wire muladd_written = stage_muladd[DEPTH-1];
  wire load_written   = stage_load[DEPTH-1];
  wire written_thread = stage_thread[DEPTH-1];

  assign release_valid = load_written;
  assign release_slot  = stage_slot[3*DEPTH-1 -: 3];

  // Flags of the results being written
  reg [4:0] flags;
  integer   lane;

  always @(*) begin
    flags = 5'd0;
    for (lane = 0; lane < LANE_COUNT; lane = lane + 1) begin
      flags = flags | flg_raised[5*lane +: 5];
    end
  end

  assign core_flags0 = (muladd_written & ~written_thread) ? flags : 5'd0;
  assign core_flags1 = (muladd_written & written_thread) ? flags : 5'd0;

  // Completion register
  always @(posedge clk) begin
    if (rst) begin
      cmp_valid <= 1'b0;
    end else begin
      cmp_valid <= muladd_written;
    end
  end

  always @(posedge clk) begin
    cmp_thread <= written_thread;
  end

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------

  reg started;

  always @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
    end else if (core_mode_valid) begin
      started <= 1'b1;
    end
  end

  wire start = core_mode_valid & ~started;

  // Each thread keeps a count of credits owed and returns one a cycle. The
  // credit of an issue is known late in DEC, so it only selects between two
  // counts prepared without it.
  reg [1:0] credit;

  generate
    for (t = 0; t < 2; t = t + 1) begin : gen_credit
      reg  [2:0] owed;
      wire       load_credit = load_written & (written_thread == t);
      wire [2:0] base        = owed + {start, 2'b00} + {2'b00, load_credit};
      wire [2:0] reduced     = (base == 3'd0) ? 3'd0 : base - 3'd1;

      always @(posedge clk) begin
        if (rst) begin
          owed      <= 3'd0;
          credit[t] <= 1'b0;
        end else begin
          owed      <= credit_event[t] ? base : reduced;
          credit[t] <= (base != 3'd0) | credit_event[t];
        end
      end
    end
  endgenerate

  assign iss_credit = credit;

endmodule
