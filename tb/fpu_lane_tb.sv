// ---------------------------------------------------------------------------
// fpu_lane_tb.sv
// Self-checking testbench of the fpu_lane partition
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module fpu_lane_tb;

  // -------------------------------------------------------------------------
  // Constants and types
  // -------------------------------------------------------------------------

  localparam int VECTORS = 4096;
  localparam int RING    = 32;

  localparam int SLOT_EMPTY = 0;
  localparam int SLOT_FMA   = 1;
  localparam int SLOT_LOAD  = 2;
  localparam int SLOT_STORE = 3;

  localparam logic [63:0] F_ONE   = 64'h3FF0_0000_0000_0000;
  localparam logic [63:0] F_TWO   = 64'h4000_0000_0000_0000;
  localparam logic [63:0] F_THREE = 64'h4008_0000_0000_0000;
  localparam logic [63:0] F_HALF  = 64'h3FE0_0000_0000_0000;
  localparam logic [63:0] SIGN    = 64'h8000_0000_0000_0000;

  // One cycle of the plan: the slot presented in DST and the load port
  typedef struct {
    int          kind;
    logic [5:0]  addr_a;
    logic [5:0]  addr_b;
    logic [5:0]  addr_c;
    logic [5:0]  addr_s;
    logic [5:0]  target;
    logic [1:0]  bypass_a;
    logic [1:0]  bypass_b;
    logic [1:0]  bypass_c;
    logic        neg_prod;
    logic        neg_add;
    logic [1:0]  mode;
    logic [2:0]  entry;
    // Partner operands on xop_a_in and xop_c_in, else loop-back
    bit          partner;
    logic [63:0] partner_a;
    logic [63:0] partner_c;
    // Expected result from the vector file, else computed exactly
    bit          from_file;
    logic [63:0] file_a;
    logic [63:0] file_b;
    logic [63:0] file_c;
    logic [63:0] file_result;
    logic [4:0]  file_flags;
    // Reset held through this cycle
    bit          reset;
    // Load port
    bit          load_write;
    logic [2:0]  load_entry;
    logic [63:0] load_data;
  } plan_t;

  // -------------------------------------------------------------------------
  // Ports and instance
  // -------------------------------------------------------------------------

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic [5:0]  ctl_rd_addr_a, ctl_rd_addr_b, ctl_rd_addr_c, ctl_rd_addr_s;
  logic        ctl_rd_en_a, ctl_rd_en_b, ctl_rd_en_c, ctl_rd_en_s;
  logic        ctl_valid, ctl_load, ctl_store;
  logic [2:0]  ctl_ld_slot;
  logic [5:0]  ctl_wr_addr;
  logic        ctl_neg_prod, ctl_neg_add;
  logic [1:0]  ctl_rnd;
  logic [1:0]  ctl_byp_a, ctl_byp_b, ctl_byp_c;
  logic [63:0] xop_a_out, xop_c_out;
  logic [63:0] xop_a_in, xop_c_in;
  logic        ld_valid;
  logic [2:0]  ld_slot;
  logic [63:0] ld_data;
  logic [63:0] st_data;
  logic [4:0]  flg_raised;
  logic        scan_en = 1'b0;
  logic [1:0]  scan_in = 2'b00;
  logic [1:0]  scan_out;

  // Crossbar: loop-back, or the partner's operands from the bench
  logic        partner_now = 1'b0;
  logic [63:0] partner_a_now, partner_c_now;

  assign xop_a_in = partner_now ? partner_a_now : xop_a_out;
  assign xop_c_in = partner_now ? partner_c_now : xop_c_out;

  fpu_lane dut (
    .clk           (clk),
    .rst           (rst),
    .ctl_rd_addr_a (ctl_rd_addr_a),
    .ctl_rd_addr_b (ctl_rd_addr_b),
    .ctl_rd_addr_c (ctl_rd_addr_c),
    .ctl_rd_addr_s (ctl_rd_addr_s),
    .ctl_rd_en_a   (ctl_rd_en_a),
    .ctl_rd_en_b   (ctl_rd_en_b),
    .ctl_rd_en_c   (ctl_rd_en_c),
    .ctl_rd_en_s   (ctl_rd_en_s),
    .ctl_valid     (ctl_valid),
    .ctl_load      (ctl_load),
    .ctl_ld_slot   (ctl_ld_slot),
    .ctl_wr_addr   (ctl_wr_addr),
    .ctl_neg_prod  (ctl_neg_prod),
    .ctl_neg_add   (ctl_neg_add),
    .ctl_rnd       (ctl_rnd),
    .ctl_byp_a     (ctl_byp_a),
    .ctl_byp_b     (ctl_byp_b),
    .ctl_byp_c     (ctl_byp_c),
    .ctl_store     (ctl_store),
    .xop_a_out     (xop_a_out),
    .xop_c_out     (xop_c_out),
    .xop_a_in      (xop_a_in),
    .xop_c_in      (xop_c_in),
    .ld_valid      (ld_valid),
    .ld_slot       (ld_slot),
    .ld_data       (ld_data),
    .st_data       (st_data),
    .flg_raised    (flg_raised),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // -------------------------------------------------------------------------
  // Clock, options and watchdog
  // -------------------------------------------------------------------------

  real   clk_period = 1.111;
  string test_name  = "vectors";
  string cases_dir  = "tests/cases";
  int    seed       = 1;
  real   timeout_us = 100.0;
  bit    debug      = 1'b0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("seed=%d", seed));
    debug = $test$plusargs("debug");
    void'($value$plusargs("timeout_us=%f", timeout_us));
    void'($value$plusargs("period_ns=%f", clk_period));
  end

  initial begin
    #0.001;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #0.002;
    #(timeout_us * 1000.0);
    $display("ERROR watchdog: test %s still running after %0.1f us", test_name, timeout_us);
    $display("BENCH FAIL");
    $finish;
  end

  // -------------------------------------------------------------------------
  // Errors and random numbers
  // -------------------------------------------------------------------------

  int     errors = 0;
  longint cycle = 0;

  function automatic void error(string message);
    errors++;
    if (errors <= 30)
      $display("ERROR cycle %0d: %s", cycle, message);
    if (errors == 100) begin
      $display("ERROR too many errors, run stopped");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  logic [31:0] random_state = 32'h1234_5678;

  function automatic logic [31:0] random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  // -------------------------------------------------------------------------
  // Plan
  // -------------------------------------------------------------------------

  plan_t plan[];
  int    plan_length = 0;

  function automatic void plan_grow(int length);
    if (length > plan.size()) begin
      int old_size = plan.size();
      plan = new[length + 1024](plan);
      for (int i = old_size; i < plan.size(); i++) plan_clear(i);
    end
    if (length > plan_length) plan_length = length;
  endfunction

  function automatic void plan_clear(int i);
    plan[i].kind       = SLOT_EMPTY;
    plan[i].partner    = 1'b0;
    plan[i].from_file  = 1'b0;
    plan[i].load_write = 1'b0;
    plan[i].reset      = 1'b0;
    plan[i].neg_prod   = 1'b0;
    plan[i].neg_add    = 1'b0;
    plan[i].mode       = 2'd0;
    plan[i].bypass_a   = 2'd0;
    plan[i].bypass_b   = 2'd0;
    plan[i].bypass_c   = 2'd0;
  endfunction

  function automatic void plan_slot_check(int at);
    plan_grow(at + 1);
    if (plan[at].kind != SLOT_EMPTY) error($sformatf("bench plan: slot %0d used twice", at));
  endfunction

  function automatic void plan_fma(int at, int target, int a, int b, int c,
                                   int bypass_a = 0, int bypass_b = 0, int bypass_c = 0,
                                   bit neg_prod = 1'b0, bit neg_add = 1'b0, int mode = 0);
    plan_slot_check(at);
    plan[at].kind     = SLOT_FMA;
    plan[at].target   = 6'(target);
    plan[at].addr_a   = 6'(a);
    plan[at].addr_b   = 6'(b);
    plan[at].addr_c   = 6'(c);
    plan[at].bypass_a = 2'(bypass_a);
    plan[at].bypass_b = 2'(bypass_b);
    plan[at].bypass_c = 2'(bypass_c);
    plan[at].neg_prod = neg_prod;
    plan[at].neg_add  = neg_add;
    plan[at].mode     = 2'(mode);
  endfunction

  // The entry is written in cycle data_at, which must lie before the slot
  function automatic void plan_load(int at, int target, int entry, logic [63:0] data,
                                    int data_at);
    plan_slot_check(at);
    plan_grow(data_at + 1);
    if (plan[data_at].load_write) error($sformatf("bench plan: load port used twice in %0d", data_at));
    if (data_at >= at) error($sformatf("bench plan: load data in %0d for the slot in %0d", data_at, at));
    plan[at].kind = SLOT_LOAD;
    plan[at].target = 6'(target);
    plan[at].entry = 3'(entry);
    plan[data_at].load_write = 1'b1;
    plan[data_at].load_entry = 3'(entry);
    plan[data_at].load_data  = data;
  endfunction

  function automatic void plan_store(int at, int source);
    plan_slot_check(at);
    plan[at].kind = SLOT_STORE;
    plan[at].addr_s = 6'(source);
  endfunction

  // Reset for length cycles from at, with no slot and no load data in them
  function automatic void plan_reset(int at, int length);
    for (int c = at; c < at + length; c++) begin
      plan_slot_check(c);
      if (plan[c].load_write) error($sformatf("bench plan: load data in reset cycle %0d", c));
      plan[c].reset = 1'b1;
    end
  endfunction

  // Bypass code for a producer d slots earlier
  function automatic int code_for(int distance);
    case (distance)
      6:       return 1;
      7:       return 2;
      8:       return 3;
      default: return 0;
    endcase
  endfunction

  // -------------------------------------------------------------------------
  // Reference state
  // -------------------------------------------------------------------------

  logic [63:0] register_model [64];
  bit          register_known [64];
  logic [63:0] buffer_model   [8];

  // Write of each slot, kept by DST cycle
  bit          write_valid [RING];
  logic [5:0]  write_addr  [RING];
  logic [63:0] write_value [RING];

  // Checks due in later cycles, kept by cycle
  bit          x1_due      [RING];
  logic [63:0] x1_a        [RING];
  logic [63:0] x1_c        [RING];
  bit          x1_partner  [RING];
  logic [63:0] x1_partner_a[RING];
  logic [63:0] x1_partner_c[RING];
  logic [4:0]  flags_due   [RING];
  bit          store_due   [RING];
  logic [63:0] store_value [RING];

  bit          store_known = 1'b0;
  bit          store_reported = 1'b0;
  logic [63:0] store_expected;
  bit          checks_on = 1'b0;
  int          plan_index = -1;
  longint      plan_start = 0;

  int fma_count = 0;
  int load_count = 0;
  int store_count = 0;
  int store_checks = 0;
  int flag_checks = 0;

  function automatic int ring_of(longint at);
    return int'(((at % RING) + RING) % RING);
  endfunction

  function automatic logic [63:0] exact_fma(logic [63:0] a, logic [63:0] b, logic [63:0] c,
                                            bit neg_prod, bit neg_add);
    real product = $bitstoreal(a) * $bitstoreal(b);
    real addend = $bitstoreal(c);
    if (neg_prod) product = -product;
    if (neg_add) addend = -addend;
    return $realtobits(product + addend);
  endfunction

  function automatic logic [63:0] operand(int at, logic [5:0] address, logic [1:0] code,
                                          string name);
    int source;
    if (code == 2'd0) begin
      if (!register_known[address])
        error($sformatf("bench plan: slot %0d reads register %0d before it is written", at, address));
      return register_model[address];
    end
    source = ring_of(at - 5 - int'(code));
    if (!write_valid[source])
      error($sformatf("bench plan: slot %0d bypasses operand %s from a slot that writes nothing",
                      at, name));
    return write_value[source];
  endfunction

  function automatic void reset_model();
    for (int i = 0; i < 64; i++) register_known[i] = 1'b0;
    for (int i = 0; i < RING; i++) begin
      write_valid[i] = 1'b0;
      x1_due[i] = 1'b0;
      x1_partner[i] = 1'b0;
      flags_due[i] = 5'h0;
      store_due[i] = 1'b0;
    end
    store_known = 1'b0;
  endfunction

  // -------------------------------------------------------------------------
  // Cycle process
  // -------------------------------------------------------------------------

  // Inputs change at the falling edge and outputs are sampled a quarter
  // period before the rising edge.
  always @(negedge clk) begin
    cycle++;
    drive_cycle();
    #(clk_period / 4.0);
    sample_cycle();
  end

  task automatic drive_idle_controls();
    logic [31:0] bits = random32();
    ctl_rd_addr_a = 6'(random32());
    ctl_rd_addr_b = 6'(random32());
    ctl_rd_addr_c = 6'(random32());
    ctl_rd_addr_s = 6'(random32());
    ctl_rd_en_a   = bits[0];
    ctl_rd_en_b   = bits[1];
    ctl_rd_en_c   = bits[2];
    ctl_rd_en_s   = bits[3];
    ctl_valid     = 1'b0;
    ctl_load      = 1'b0;
    ctl_store     = 1'b0;
    ctl_ld_slot   = bits[6:4];
    ctl_wr_addr   = bits[12:7];
    ctl_neg_prod  = bits[13];
    ctl_neg_add   = bits[14];
    ctl_rnd       = bits[16:15];
    ctl_byp_a     = bits[18:17];
    ctl_byp_b     = bits[20:19];
    ctl_byp_c     = bits[22:21];
    ld_valid      = 1'b0;
    ld_slot       = bits[25:23];
    ld_data       = random64();
  endtask

  task automatic drive_cycle();
    int at;
    int ring;
    plan_t slot;

    drive_idle_controls();

    // Crossbar for the slot now in X1
    ring = ring_of(cycle);
    partner_now   = x1_partner[ring] || !x1_due[ring];
    partner_a_now = x1_partner[ring] ? x1_partner_a[ring] : random64();
    partner_c_now = x1_partner[ring] ? x1_partner_c[ring] : random64();

    if (plan_index < 0 || plan_index >= plan_length) begin
      retire_and_clear(int'(cycle));
      return;
    end
    at = int'(cycle);
    slot = plan[plan_index];
    plan_index++;
    retire_and_clear(at);
    rst = slot.reset;
    if (slot.reset) reset_in_flight(at);

    if (debug && slot.kind != SLOT_EMPTY)
      $display("cycle %0d: slot %0d kind %0d target %0d a %0d/%0d b %0d/%0d c %0d/%0d s %0d",
               cycle, plan_index - 1, slot.kind, slot.target, slot.addr_a, slot.bypass_a,
               slot.addr_b, slot.bypass_b, slot.addr_c, slot.bypass_c, slot.addr_s);
    case (slot.kind)
      SLOT_FMA:   present_fma(at, slot);
      SLOT_LOAD:  present_load(at, slot);
      SLOT_STORE: present_store(at, slot);
      default: ;
    endcase

    if (slot.load_write) begin
      ld_valid = 1'b1;
      ld_slot  = slot.load_entry;
      ld_data  = slot.load_data;
      buffer_model[slot.load_entry] = slot.load_data;
    end
  endtask

  // The write of the slot nine cycles back reached the macros at the edge
  // that ended the last cycle. The slot eight back writes at the same edge
  // as this slot's read, which returns the old word.
  function automatic void retire_and_clear(int at);
    int old = ring_of(at - 9);
    if (write_valid[old]) begin
      register_model[write_addr[old]] = write_value[old];
      register_known[write_addr[old]] = 1'b1;
    end
    write_valid[old] = 1'b0;
    write_valid[ring_of(at)] = 1'b0;
  endfunction

  // A reset sampled at the end of cycle at stops every slot that has not
  // loaded the write-data register, so slots from at - 7 on neither write
  // nor raise flags. The slot in WB still writes. The read ports are aimed
  // at a known register, so a slot that the reset leaves behind would
  // compute an inexact result and overwrite a register that is stored later.
  task automatic reset_in_flight(int at);
    for (int a = at - 7; a < at; a++) begin
      write_valid[ring_of(a)] = 1'b0;
      flags_due[ring_of(a + 8)] = 5'h0;
    end
    ctl_rd_en_a   = 1'b1;
    ctl_rd_en_b   = 1'b1;
    ctl_rd_en_c   = 1'b1;
    ctl_rd_addr_b = 6'd2;
    ctl_byp_a     = 2'd0;
    ctl_byp_b     = 2'd0;
    ctl_byp_c     = 2'd0;
    ctl_wr_addr   = 6'(32 + random32() % 32);
  endtask

  task automatic present_fma(int at, plan_t slot);
    logic [63:0] own_a = operand(at, slot.addr_a, slot.bypass_a, "A");
    logic [63:0] own_b = operand(at, slot.addr_b, slot.bypass_b, "B");
    logic [63:0] own_c = operand(at, slot.addr_c, slot.bypass_c, "C");
    logic [63:0] a = slot.partner ? slot.partner_a : own_a;
    logic [63:0] c = slot.partner ? slot.partner_c : own_c;
    logic [63:0] result;
    logic [4:0]  flags;

    ctl_rd_addr_a = slot.addr_a;
    ctl_rd_addr_b = slot.addr_b;
    ctl_rd_addr_c = slot.addr_c;
    ctl_rd_en_a   = 1'b1;
    ctl_rd_en_b   = 1'b1;
    ctl_rd_en_c   = 1'b1;
    ctl_valid     = 1'b1;
    ctl_wr_addr   = slot.target;
    ctl_neg_prod  = slot.neg_prod;
    ctl_neg_add   = slot.neg_add;
    ctl_rnd       = slot.mode;
    ctl_byp_a     = slot.bypass_a;
    ctl_byp_b     = slot.bypass_b;
    ctl_byp_c     = slot.bypass_c;

    if (slot.from_file) begin
      if (a !== slot.file_a || own_b !== slot.file_b || c !== slot.file_c)
        error($sformatf("bench plan: slot %0d operands differ from its vector", at));
      result = slot.file_result;
      flags  = slot.file_flags;
    end else begin
      result = exact_fma(a, own_b, c, slot.neg_prod, slot.neg_add);
      flags  = 5'h0;
    end

    x1_due[ring_of(at + 2)]       = 1'b1;
    x1_a[ring_of(at + 2)]         = own_a;
    x1_c[ring_of(at + 2)]         = own_c;
    x1_partner[ring_of(at + 2)]   = slot.partner;
    x1_partner_a[ring_of(at + 2)] = slot.partner_a;
    x1_partner_c[ring_of(at + 2)] = slot.partner_c;
    flags_due[ring_of(at + 8)]    = flags;
    write_valid[ring_of(at)]        = 1'b1;
    write_addr[ring_of(at)]         = slot.target;
    write_value[ring_of(at)]        = result;
    fma_count++;
  endtask

  task automatic present_load(int at, plan_t slot);
    ctl_rd_en_a = 1'b0;
    ctl_rd_en_b = 1'b0;
    ctl_rd_en_c = 1'b0;
    ctl_load    = 1'b1;
    ctl_ld_slot = slot.entry;
    ctl_wr_addr = slot.target;
    write_valid[ring_of(at)] = 1'b1;
    write_addr[ring_of(at)]  = slot.target;
    write_value[ring_of(at)] = buffer_model[slot.entry];
    load_count++;
  endtask

  task automatic present_store(int at, plan_t slot);
    ctl_rd_addr_s = slot.addr_s;
    ctl_rd_en_s   = 1'b1;
    ctl_store     = 1'b1;
    if (!register_known[slot.addr_s])
      error($sformatf("bench plan: store in %0d reads register %0d before it is written", at,
                      slot.addr_s));
    store_due[ring_of(at + 2)]   = 1'b1;
    store_value[ring_of(at + 2)] = register_model[slot.addr_s];
    store_count++;
  endtask

  task automatic sample_cycle();
    int ring = ring_of(cycle);

    if (checks_on) begin
      // Operands after the bypass, toward the crossbar
      if (x1_due[ring]) begin
        if (xop_a_out !== x1_a[ring])
          error($sformatf("xop_a_out %h, expected %h", xop_a_out, x1_a[ring]));
        if (xop_c_out !== x1_c[ring])
          error($sformatf("xop_c_out %h, expected %h", xop_c_out, x1_c[ring]));
      end

      // Flags in WB, zero in every other cycle
      if (flg_raised !== flags_due[ring])
        error($sformatf("flg_raised %b, expected %b", flg_raised, flags_due[ring]));
      else if (flags_due[ring] != 5'h0)
        flag_checks++;

      // Store register
      if (store_due[ring]) begin
        store_known = 1'b1;
        store_reported = 1'b0;
        store_expected = store_value[ring];
        store_checks++;
      end
      if (store_known && !store_reported && st_data !== store_expected) begin
        error($sformatf("st_data %h, expected %h%s", st_data, store_expected,
                        store_due[ring] ? "" : " (held since the last store)"));
        store_reported = 1'b1;
      end
    end

    x1_due[ring] = 1'b0;
    x1_partner[ring] = 1'b0;
    flags_due[ring] = 5'h0;
    store_due[ring] = 1'b0;
  endtask

  // -------------------------------------------------------------------------
  // Plans of the runs
  // -------------------------------------------------------------------------

  logic [271:0] vector_memory [0:VECTORS-1];

  // Five slots an iteration: three loads of vector j, the multiply-add of
  // vector j-3 and the store of vector j-6. Register group j % 16 holds
  // A, B, C and T of vector j. Odd vectors take A and C from the partner and
  // hold them swapped in their own registers.
  task automatic build_vectors();
    string path = {cases_dir, "/fma_vectors.hex"};
    int file;
    int loads = 0;
    file = $fopen(path, "r");
    if (file == 0) begin
      error($sformatf("cannot open %s", path));
      return;
    end
    $fclose(file);
    for (int i = 0; i < VECTORS; i++) vector_memory[i] = {272{1'b1}};
    $readmemh(path, vector_memory);
    for (int i = 0; i < VECTORS; i++)
      if (vector_memory[i] === {272{1'b1}} || $isunknown(vector_memory[i])) begin
        error($sformatf("%s: record %0d missing", path, i));
        return;
      end

    for (int j = 0; j < VECTORS + 6; j++) begin
      int base = 8 + 5 * j;
      if (j < VECTORS) begin
        logic [271:0] v = vector_memory[j];
        int group = 4 * (j % 16);
        bit swapped = j % 2 == 1;
        logic [63:0] values[3];
        values[0] = swapped ? v[143:80] : v[271:208];
        values[1] = v[207:144];
        values[2] = swapped ? v[271:208] : v[143:80];
        for (int m = 0; m < 3; m++) begin
          plan_load(base + m, group + m, loads % 8, values[m], base + m - 1);
          loads++;
        end
      end
      if (j >= 3 && j - 3 < VECTORS) begin
        int k = j - 3;
        logic [271:0] v = vector_memory[k];
        int group = 4 * (k % 16);
        int at = base + 3;
        plan_fma(at, group + 3, group, group + 1, group + 2, 0, 0, 0, v[75], v[74], int'(v[73:72]));
        plan[at].from_file   = 1'b1;
        plan[at].file_a      = v[271:208];
        plan[at].file_b      = v[207:144];
        plan[at].file_c      = v[143:80];
        plan[at].file_result = v[71:8];
        plan[at].file_flags  = v[4:0];
        plan[at].partner     = k % 2 == 1;
        plan[at].partner_a   = v[271:208];
        plan[at].partner_c   = v[143:80];
      end
      if (j >= 6) begin
        int k = j - 6;
        plan_store(base + 4, 4 * (k % 16) + 3);
      end
    end
  endtask

  // Producers and consumers at each distance for each operand, with
  // fillers that write other values so a wrong source shows.
  int ld_free_at[8];

  // The least recently used entry, its data lead cycles before the slot or
  // as close to that as the load port and the entry allow
  function automatic void plan_load_at(int at, int target, logic [63:0] data, int lead = 1,
                                       bit earliest = 1'b0);
    int entry = 0;
    int low;
    int data_at = -1;
    for (int e = 1; e < 8; e++) if (ld_free_at[e] < ld_free_at[entry]) entry = e;
    low = ld_free_at[entry] > 1 ? ld_free_at[entry] : 1;
    if (earliest) lead = at - low;
    for (int c = at - lead < low ? low : at - lead; c < at && data_at < 0; c++)
      if (c >= plan_length || !(plan[c].load_write || plan[c].reset)) data_at = c;
    for (int c = at - lead - 1; c >= low && data_at < 0; c--)
      if (c >= plan_length || !(plan[c].load_write || plan[c].reset)) data_at = c;
    if (data_at < 0) begin
      error($sformatf("bench plan: no cycle for the data of the load in %0d", at));
      return;
    end
    plan_load(at, target, entry, data, data_at);
    ld_free_at[entry] = at + 8;
  endfunction

  function automatic logic [63:0] small_value(int n);
    return $realtobits(real'(n));
  endfunction

  task automatic build_bypass();
    int at = 8;
    int distances[5] = '{6, 7, 8, 9, 10};

    foreach (ld_free_at[i]) ld_free_at[i] = 0;

    // Constants in registers 1 to 4, old words in 40 to 47
    plan_load_at(at, 1, F_ONE);
    plan_load_at(at + 2, 2, F_TWO);
    plan_load_at(at + 4, 3, F_THREE);
    plan_load_at(at + 6, 4, SIGN | F_ONE);
    at += 8;
    for (int i = 0; i < 16; i++) begin
      plan_load_at(at, i < 8 ? 40 + i : 42 + i, small_value(100 + i));
      at += 2;
    end
    at += 10;

    // Matrix of distance, operand and producer
    for (int producer = 0; producer < 2; producer++)
      foreach (distances[n]) begin
        int d = distances[n];
        for (int position = 0; position < 3; position++) begin
          int target = 40 + (position + 3 * n) % 8;
          int consumer = 20 + position + 3 * (n % 3);
          int code = code_for(d);
          // Producer writes target
          if (producer == 0) plan_fma(at, target, 2, 3, 1);
          else plan_load_at(at, target, small_value(11 + position + 3 * n));
          // Fillers write other registers in between
          for (int f = 1; f < d; f++)
            plan_fma(at + f, 50 + f % 8, 1, 1 + f % 3, 2, 0, 0, 0, f % 2, 0);
          // Consumer
          case (position)
            0: plan_fma(at + d, consumer, target, 2, 1, code, 0, 0);
            1: plan_fma(at + d, consumer, 2, target, 1, 0, code, 0);
            default: plan_fma(at + d, consumer, 2, 1, target, 0, 0, code);
          endcase
          at += d + 1;
          // Same-edge read at distance 8 through the register file: old word
          if (d == 8) begin
            plan_fma(at, target, 3, 3, 1);
            for (int f = 1; f < 8; f++) plan_fma(at + f, 50 + f % 8, 2, 1 + f % 3, 1);
            plan_fma(at + 8, consumer + 9, target, 1, target);
            at += 9;
          end
          at += 9;
          plan_store(at, consumer);
          if (d == 8) plan_store(at + 1, consumer + 9);
          at += 3;
        end
      end

    // Chains of dependent operations, one chain a slot, distance d apart
    foreach (distances[n]) begin
      int d = distances[n];
      int code;
      for (int chain = 0; chain < d; chain++) plan_load_at(at + 2 * chain, 8 + chain, small_value(chain + 1));
      at += 2 * d + 9;
      for (int step = 0; step < 12; step++)
        for (int chain = 0; chain < d; chain++) begin
          int x = 8 + chain;
          // The first step reads the loaded value from the register file
          code = step == 0 ? 0 : code_for(d);
          case ((step + chain) % 4)
            0: plan_fma(at, x, x, 1, x, code, 0, code);             // 2x
            1: plan_fma(at, x, x, 4, 3, code, 0, 0);                // 3 - x
            2: plan_fma(at, x, 1, x, 1, 0, code, 0);                // x + 1
            default: plan_fma(at, x, 2, 1, x, 0, 0, code, 1'b0, 1'b1); // 2 - x
          endcase
          at++;
        end
      at += 9;
      for (int chain = 0; chain < d; chain++) plan_store(at + chain, 8 + chain);
      at += d + 2;
    end
  endtask

  // Every register through the load buffer and out of the store port, with
  // the store register held across the slots between stores.
  task automatic build_loadstore();
    int at = 8;

    foreach (ld_free_at[i]) ld_free_at[i] = 0;

    // Data in the cycle before the slot, well ahead, into an entry as soon
    // as it is free, and at random
    for (int i = 0; i < 64; i++) begin
      case (i / 16)
        0: begin
          plan_load_at(at, i, random64(), 1);
          at += (i % 8 == 7) ? 3 : 1;
        end
        1: begin
          plan_load_at(at, i, random64(), 8);
          at += 2;
        end
        2: begin
          plan_load_at(at, i, random64(), 0, 1'b1);
          at += (i % 8 == 7) ? 3 : 1;
        end
        default: begin
          plan_load_at(at, i, random64(), 1 + int'(random32() % 4));
          at += 1 + int'(random32() % 2);
        end
      endcase
    end
    at += 9;

    // Stores with idle slots between them
    for (int i = 0; i < 64; i++) begin
      plan_store(at, (i * 37) % 64);
      at += 1 + i % 5;
    end
    at += 9;

    // Loads over registers just stored, interleaved with stores of others
    for (int i = 0; i < 16; i++) begin
      plan_load_at(at, i, random64());
      plan_store(at + 1, 63 - i);
      at += 2;
    end
    at += 10;
    for (int i = 0; i < 16; i++) begin
      plan_store(at, i);
      at += 2;
    end

    // Back-to-back writes of one register: the younger one stays
    plan_load_at(at, 60, random64());
    plan_load_at(at + 1, 60, random64());
    plan_load_at(at + 2, 61, random64());
    plan_load_at(at + 3, 61, random64());
    at += 13;
    plan_store(at, 60);
    plan_store(at + 1, 61);
    at += 30;
    plan_store(at, 60);
    at += 20;
  endtask

  // Resets of one to four cycles, and one of eight, with slots of every kind
  // in every stage. Registers 32 to 63 are then stored and must hold the
  // writes of the slots that finished before the reset and no other.
  task automatic build_reset();
    int at = 8;
    int lengths[] = '{1, 2, 3, 4, 1, 8, 2, 1, 3, 1, 4, 2};

    foreach (ld_free_at[i]) ld_free_at[i] = 0;

    // Small numbers in 1 to 31, distinct values in 32 to 63
    for (int i = 1; i < 64; i++) begin
      case (i)
        1:       plan_load_at(at, i, F_ONE);
        2:       plan_load_at(at, i, F_THREE);
        3:       plan_load_at(at, i, F_HALF);
        default: plan_load_at(at, i, small_value(i < 32 ? i - 16 : 1000 + i));
      endcase
      at += 1 + i % 2;
    end
    at += 12;

    foreach (lengths[n]) begin
      // Eleven busy cycles: loads and multiply-adds into 32 to 63 that read
      // 0 to 31, and a store
      for (int k = 0; k < 11; k++) begin
        int target = 32 + int'(random32() % 32);
        case ((k + n) % 4)
          0, 2: plan_fma(at, target, 1 + random32() % 31, 1 + random32() % 31,
                         1 + random32() % 31, 0, 0, 0, random32() % 2, random32() % 2);
          1: plan_load_at(at, target, small_value(2000 + 16 * n + k));
          default: plan_store(at, 4 + random32() % 28);
        endcase
        at++;
      end
      plan_reset(at, lengths[n]);
      at += lengths[n] + 10;
      for (int r = 32; r < 64; r++) begin
        plan_store(at, r);
        at += 1;
      end
      at += 4;
    end
  endtask

  // -------------------------------------------------------------------------
  // Main sequence
  // -------------------------------------------------------------------------

  initial begin
    random_state = 32'h9E37_79B9 ^ 32'(seed) * 32'h0100_0193;
    if (random_state == 0) random_state = 1;
    reset_model();
    drive_idle_controls();
    plan = new[1024];
    for (int i = 0; i < plan.size(); i++) plan_clear(i);

    case (test_name)
      "vectors":   build_vectors();
      "bypass":    build_bypass();
      "loadstore": build_loadstore();
      "reset":     build_reset();
      default:     error($sformatf("unknown test %s", test_name));
    endcase
    if (errors != 0) begin
      $display("BENCH FAIL");
      $finish;
    end

    // Reset, then start the plan with the lane empty
    rst = 1'b1;
    repeat (6) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    repeat (2) @(posedge clk);
    #(clk_period * 0.3);
    checks_on = 1'b1;
    plan_index = 0;
    wait (plan_index >= plan_length);
    repeat (20) @(posedge clk);

    $display("test %s: %0d cycles, %0d multiply-adds, %0d loads, %0d stores, %0d flag checks, %0d errors",
             test_name, cycle, fma_count, load_count, store_count, flag_checks, errors);
    if (store_count == 0 || store_checks != store_count)
      error("not every store was checked");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
