// ---------------------------------------------------------------------------
// drumlin_fpu_tb.sv
// Self-checking testbench of the drumlin_fpu top level
// ---------------------------------------------------------------------------

`timescale 1ns/1ps

module drumlin_fpu_tb;

  // -------------------------------------------------------------------------
  // Constants
  // -------------------------------------------------------------------------

  localparam int LANES       = 4;
  localparam int MAX_RECORDS = 4096;
  localparam int CREDITS     = 4;

  localparam logic [11:0] ADDR_MODE   = 12'h000;
  localparam logic [11:0] ADDR_FLAGS0 = 12'h004;
  localparam logic [11:0] ADDR_FLAGS1 = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;

  localparam logic [31:0] STATUS_READY = 32'h0000_0100;

  // Flag bits
  localparam logic [4:0] FLAG_NV = 5'h10;
  localparam logic [4:0] FLAG_OF = 5'h04;
  localparam logic [4:0] FLAG_UF = 5'h02;
  localparam logic [4:0] FLAG_NX = 5'h01;

  // binary64 operands and results
  localparam logic [63:0] F_ONE       = 64'h3FF0_0000_0000_0000;
  localparam logic [63:0] F_ONE_UP    = 64'h3FF0_0000_0000_0001;  // 1 + 2^-52
  localparam logic [63:0] F_SMALL     = 64'h3CA8_0000_0000_0000;  // 3 * 2^-54
  localparam logic [63:0] F_TWO       = 64'h4000_0000_0000_0000;
  localparam logic [63:0] F_SIX       = 64'h4018_0000_0000_0000;
  localparam logic [63:0] F_ZERO      = 64'h0000_0000_0000_0000;
  localparam logic [63:0] F_INF       = 64'h7FF0_0000_0000_0000;
  localparam logic [63:0] F_QNAN      = 64'h7FF8_0000_0000_0000;
  localparam logic [63:0] F_BIG       = 64'h7FE0_0000_0000_0000;  // 2^1023
  localparam logic [63:0] F_TINY      = 64'h0010_0000_0000_0000;  // 2^-1022
  localparam logic [63:0] SIGN        = 64'h8000_0000_0000_0000;

  // Instruction classes as the bench sees them
  localparam int OP_FMA      = 0;
  localparam int OP_LOAD     = 1;
  localparam int OP_STORE    = 2;
  localparam int OP_RESERVED = 3;

  // Load return timing
  localparam int LD_FAST   = 0;
  localparam int LD_RANDOM = 1;
  localparam int LD_MIXED  = 2;
  localparam int LD_HOLD   = 3;

  // st_ready patterns
  localparam int SR_HIGH    = 0;
  localparam int SR_STORES  = 1;
  localparam int SR_RANDOM  = 2;
  localparam int SR_LOW     = 3;

  // -------------------------------------------------------------------------
  // Types
  // -------------------------------------------------------------------------

  typedef struct packed {
    logic [7:0]   tag;
    logic [15:0]  delay;
    logic [31:0]  word;
    logic [63:0]  byte_en;
    logic [511:0] data;
  } record_t;

  typedef struct packed {
    record_t rec;
    logic    probe;
  } issue_t;

  typedef struct packed {
    logic [511:0] data;
    logic [63:0]  present;
    logic [63:0]  due;
  } load_t;

  typedef struct packed {
    logic [63:0]  byte_en;
    logic [511:0] data;
    logic         either;       // alternative accepted before the mode is settled
    logic [511:0] alternative;
    logic [31:0]  fma_index;    // producer, by its index among the thread's multiply-adds
  } store_t;

  typedef struct packed {
    logic [3:0]  lanes;
    logic [63:0] present;
    logic        checked;
  } pending_t;

  // -------------------------------------------------------------------------
  // Ports and instance
  // -------------------------------------------------------------------------

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         iss_valid = 1'b0;
  logic [31:0]  iss_instr = '0;
  logic         iss_thread = 1'b0;
  logic [1:0]   iss_credit;
  logic         ld_valid = 1'b0;
  logic         ld_thread = 1'b0;
  logic [511:0] ld_data = '0;
  logic         st_valid;
  logic         st_thread;
  logic [511:0] st_data;
  logic [63:0]  st_byte_en;
  logic         st_ready = 1'b0;
  logic         cmp_valid;
  logic         cmp_thread;
  logic         apb_pclk = 1'b0;
  logic         apb_presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;

  drumlin_fpu dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .iss_valid   (iss_valid),
    .iss_instr   (iss_instr),
    .iss_thread  (iss_thread),
    .iss_credit  (iss_credit),
    .ld_valid    (ld_valid),
    .ld_thread   (ld_thread),
    .ld_data     (ld_data),
    .st_valid    (st_valid),
    .st_thread   (st_thread),
    .st_data     (st_data),
    .st_byte_en  (st_byte_en),
    .st_ready    (st_ready),
    .cmp_valid   (cmp_valid),
    .cmp_thread  (cmp_thread),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // -------------------------------------------------------------------------
  // Clocks, run options and watchdog
  // -------------------------------------------------------------------------

  real   clk_period  = 1.111;
  real   pclk_period = 10.0;
  string test_name   = "workload";
  string cases_dir   = "tests/cases";
  int    seed        = 1;
  real   timeout_us  = 300.0;
  bit    power_on    = 1'b0;
  real   power_on_release;
  real   pclk_delay  = 0.0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("timeout_us=%f", timeout_us));
    void'($value$plusargs("period_ns=%f", clk_period));
    power_on = test_name == "power_on" || test_name == "handshake";
    power_on_release = 0.001 + 8.3 * clk_period;
    if (power_on) pclk_delay = power_on_release + 1.3 - 0.003 - pclk_period / 2.0;

    // The reset synchronizers' models set on the falling edge of their reset,
    // where the flip-flops set on its level, so a power-on run gives both
    // resets that edge before the first clock edge.
    if (power_on) begin
      rst_n = 1'b1;
      apb_presetn = 1'b1;
      #0.0005;
      rst_n = 1'b0;
      apb_presetn = 1'b0;
    end
  end

  initial begin
    #0.001;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // A power-on run starts apb_pclk 1.3 ns after rst_n has risen
  initial begin
    #0.003;
    if (power_on) #(pclk_delay);
    forever #(pclk_period / 2.0) apb_pclk = ~apb_pclk;
  end

  initial begin
    #0.002;
    #(timeout_us * 1000.0);
    $display("ERROR watchdog: test %s still running after %0.1f us", test_name, timeout_us);
    report_state();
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

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic logic [511:0] random512();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) value[32*i +: 32] = random32();
    return value;
  endfunction

  // -------------------------------------------------------------------------
  // Instruction encoding
  // -------------------------------------------------------------------------

  function automatic logic [31:0] fma_word(int form, int pipes, bit neg_prod, bit neg_add,
                                           int t, int a, int b, int c);
    return {2'b00, 3'(form), 2'(pipes), neg_prod, neg_add, 3'b000, 5'(t), 5'(a), 5'(b), 5'(c)};
  endfunction

  function automatic logic [31:0] load_word(int kind, int t);
    return {2'b01, 2'(kind), 8'h00, 5'(t), 15'h0000};
  endfunction

  function automatic logic [31:0] store_word(int kind, int s);
    return {2'b10, 2'(kind), 8'h00, 5'(s), 15'h0000};
  endfunction

  function automatic int op_class(logic [31:0] word);
    case (word[31:30])
      2'b00:   return (word[29:27] <= 3'd5 && word[26:25] != 2'b11) ? OP_FMA : OP_RESERVED;
      2'b01:   return OP_LOAD;
      2'b10:   return OP_STORE;
      default: return OP_RESERVED;
    endcase
  endfunction

  function automatic logic [511:0] all_lanes(logic [63:0] value);
    return {8{value}};
  endfunction

  // -------------------------------------------------------------------------
  // State of the clk domain
  // -------------------------------------------------------------------------

  issue_t   issue_queue   [2][$];
  load_t    load_queue    [2][$];
  store_t   store_expected[2][$];
  pending_t fma_pending   [2][$];
  pending_t store_pending [2][$];

  int  credits[2];
  int  owed[2];
  longint last_present[2];
  longint last_credit = 0;
  int  last_thread = 1;
  longint release_cycle = 0;
  longint first_credit[2];

  // Multiply-add indices per thread, for mode-dependent expectations
  int     fma_pushed[2];
  int     fma_presented[2];
  longint fma_present_cycle[2][int];
  longint strict_new_mode_after = 64'h7FFF_FFFF_FFFF_FFFF;
  longint strict_old_mode_before = -1;

  // Knobs set by the tests
  bit  issue_enable   = 1'b0;
  bit  random_arbiter = 1'b0;
  int  load_policy    = LD_RANDOM;
  int  ready_policy   = SR_HIGH;
  longint ready_start = 0;
  bit  core_in_reset  = 1'b1;
  bit  release_request = 1'b0;
  bit  reset_check_on = 1'b0;
  bit  stray_return_request[2];
  bit  stray_return_with_release = 1'b0;

  // Observations
  int     completions[2];
  int     lane_fmas[2];
  longint first_completion[2];
  longint last_completion[2];
  int     stores_seen[2];
  longint last_activity = 0;
  int     fma_latency_histogram[64];
  int     store_latency_histogram[64];
  int     fma_latency_checked = 0;
  int     store_latency_checked = 0;
  int     fma_latency_worst = 0;
  int     return_delays[4];
  int     store_latency_worst = 0;

  // Bus state carried between cycles
  bit           bus_shown = 1'b0;
  bit           previous_valid = 1'b0;
  bit           previous_ready = 1'b0;
  logic         previous_thread;
  logic [511:0] previous_data;
  logic [63:0]  previous_byte_en;

  function automatic void reset_observations();
    for (int t = 0; t < 2; t++) begin
      completions[t]      = 0;
      lane_fmas[t]        = 0;
      first_completion[t] = -1;
      last_completion[t]  = -1;
      stores_seen[t]      = 0;
    end
    for (int i = 0; i < 64; i++) begin
      fma_latency_histogram[i]   = 0;
      store_latency_histogram[i] = 0;
    end
    for (int i = 0; i < 4; i++) return_delays[i] = 0;
    store_latency_checked = 0;
    fma_latency_checked = 0;
    store_latency_worst = 0;
    fma_latency_worst = 0;
  endfunction

  function automatic void flush_core_model();
    for (int t = 0; t < 2; t++) begin
      issue_queue[t].delete();
      load_queue[t].delete();
      store_expected[t].delete();
      fma_pending[t].delete();
      store_pending[t].delete();
      credits[t] = 0;
      owed[t] = CREDITS;
      fma_pushed[t] = fma_presented[t];
      stray_return_request[t] = 1'b0;
    end
    bus_shown = 1'b0;
    previous_valid = 1'b0;
  endfunction

  function automatic bit quiet_now();
    return owed[0] == 0 && owed[1] == 0
        && fma_pending[0].size() == 0 && fma_pending[1].size() == 0
        && store_pending[0].size() == 0 && store_pending[1].size() == 0
        && cycle - last_credit >= 10;
  endfunction

  function automatic void report_state();
    for (int t = 0; t < 2; t++)
      $display("  thread %0d: queued %0d, credits %0d, owed %0d, loads %0d, multiply-adds %0d, stores %0d/%0d",
               t, issue_queue[t].size(), credits[t], owed[t], load_queue[t].size(),
               fma_pending[t].size(), store_pending[t].size(), store_expected[t].size());
  endfunction

  // -------------------------------------------------------------------------
  // Cycle process of the clk domain
  // -------------------------------------------------------------------------

  // Inputs change at the falling edge and outputs are sampled a quarter
  // period before the rising edge, so the bench is free of races with the
  // design in every simulator.
  always @(negedge clk) begin
    cycle++;
    drive_inputs();
    #(clk_period / 4.0);
    sample_outputs();
  end

  task automatic drive_inputs();
    iss_valid  = 1'b0;
    iss_instr  = random32();
    iss_thread = random32() % 2 != 0;
    ld_valid   = 1'b0;
    ld_thread  = random32() % 2 != 0;
    ld_data    = random512();

    if (release_request) begin
      rst_n = 1'b1;
      release_cycle = cycle;
      first_credit[0] = -1;
      first_credit[1] = -1;
      release_request = 1'b0;
      core_in_reset = 1'b0;
      if (stray_return_with_release) begin
        ld_valid = 1'b1;
        ld_thread = 1'b0;
        stray_return_with_release = 1'b0;
      end
      drive_ready();
      return;
    end

    if (core_in_reset) begin
      // Inputs must be ignored in reset, so offer some
      iss_valid = reset_check_on && random32() % 2 != 0;
      ld_valid  = reset_check_on && random32() % 2 != 0;
      st_ready  = random32() % 2 != 0;
      return;
    end

    drive_issue();
    drive_load_return();
    drive_ready();
  endtask

  task automatic drive_issue();
    int order[2];
    if (!issue_enable) return;
    if (random_arbiter) begin
      order[0] = random32() % 2 != 0;
    end else begin
      order[0] = 1 - last_thread;
    end
    order[1] = 1 - order[0];
    foreach (order[k]) begin
      int t = order[k];
      if (issue_queue[t].size() != 0 && credits[t] > 0
          && cycle - last_present[t] >= longint'(issue_queue[t][0].rec.delay)) begin
        present(t);
        return;
      end
    end
  endtask

  task automatic present(int t);
    issue_t entry = issue_queue[t].pop_front();
    logic [31:0] word = entry.rec.word;
    bit checked = entry.probe || quiet_now();

    iss_valid  = 1'b1;
    iss_instr  = word;
    iss_thread = 1'(t);
    credits[t]--;
    owed[t]++;
    last_present[t] = cycle;
    last_thread = t;
    last_activity = cycle;

    case (op_class(word))
      OP_FMA: begin
        pending_t fma;
        fma.lanes   = (word[26:25] == 2'b00) ? 4'(2 * LANES) : 4'(LANES);
        fma.present = cycle;
        fma.checked = checked;
        fma_pending[t].push_back(fma);
        fma_present_cycle[t][fma_presented[t]] = cycle;
        fma_presented[t]++;
      end
      OP_LOAD: begin
        load_t load;
        load.data    = entry.rec.data;
        load.present = cycle;
        load.due     = cycle + load_delay();
        load_queue[t].push_back(load);
      end
      OP_STORE: begin
        pending_t store;
        store.lanes   = 0;
        store.present = cycle;
        store.checked = checked;
        store_pending[t].push_back(store);
      end
      default: ;
    endcase
  endtask

  function automatic longint load_delay();
    int pick = random_range(0, 99);
    case (load_policy)
      LD_FAST:   return 1;
      LD_HOLD:   return 64'h0FFF_FFFF_FFFF;
      LD_MIXED:  return (pick < 30) ? 1 : (pick < 70) ? random_range(2, 10) : random_range(20, 120);
      default:   return random_range(1, 12);
    endcase
  endfunction

  task automatic drive_load_return();
    int order[2];
    order[0] = random32() % 2 != 0;
    order[1] = 1 - order[0];
    foreach (order[k]) begin
      int t = order[k];
      if (stray_return_request[t] && load_queue[t].size() == 0 && owed[t] == 0) begin
        ld_valid = 1'b1;
        ld_thread = 1'(t);
        stray_return_request[t] = 1'b0;
        return;
      end
    end
    foreach (order[k]) begin
      int t = order[k];
      if (load_queue[t].size() != 0 && load_queue[t][0].present < cycle
          && load_queue[t][0].due <= cycle) begin
        load_t load = load_queue[t].pop_front();
        longint delay = cycle - longint'(load.present);
        return_delays[delay == 1 ? 0 : delay <= 10 ? 1 : delay < 20 ? 2 : 3]++;
        ld_valid  = 1'b1;
        ld_thread = 1'(t);
        ld_data   = load.data;
        last_activity = cycle;
        return;
      end
    end
  endtask

  task automatic drive_ready();
    longint age = cycle - ready_start;
    case (ready_policy)
      SR_HIGH:   st_ready = 1'b1;
      SR_LOW:    st_ready = 1'b0;
      SR_RANDOM: st_ready = random32() % 4 != 0;
      SR_STORES: begin
        if (age < 300)      st_ready = age[0];
        else if (age < 700) st_ready = random32() % 2 != 0;
        else                st_ready = (age % 100) >= 80;
      end
      default:   st_ready = 1'b1;
    endcase
  endtask

  bit reset_seen = 1'b0;

  // Registers take the reset at the first edge after rst_n falls
  task automatic sample_outputs();
    if (!rst_n) begin
      if (reset_check_on && reset_seen && (iss_credit !== 2'b00 || st_valid !== 1'b0 || cmp_valid !== 1'b0))
        error($sformatf("outputs active in core reset: iss_credit %b, st_valid %b, cmp_valid %b",
                        iss_credit, st_valid, cmp_valid));
      previous_valid = 1'b0;
      reset_seen = 1'b1;
      return;
    end
    reset_seen = 1'b0;
    if (core_in_reset) return;

    sample_credits();
    sample_completion();
    sample_store();
  endtask

  task automatic sample_credits();
    for (int t = 0; t < 2; t++) begin
      if (iss_credit[t] === 1'b1) begin
        credits[t]++;
        owed[t]--;
        last_credit = cycle;
        last_activity = cycle;
        if (first_credit[t] < 0) first_credit[t] = cycle;
        if (owed[t] < 0) begin
          error($sformatf("thread %0d: credit returned with none outstanding", t));
          owed[t] = 0;
          credits[t]--;
        end
      end else if (iss_credit[t] !== 1'b0) begin
        error($sformatf("iss_credit[%0d] is %b", t, iss_credit[t]));
      end
    end
  endtask

  task automatic sample_completion();
    int t;
    pending_t fma;
    int latency;
    if (cmp_valid === 1'b0) return;
    if (cmp_valid !== 1'b1 || $isunknown(cmp_thread)) begin
      error($sformatf("cmp_valid %b cmp_thread %b", cmp_valid, cmp_thread));
      return;
    end
    t = cmp_thread;
    last_activity = cycle;
    a_completion_owed: assert (fma_pending[t].size() != 0)
      else error($sformatf("thread %0d: completion with no multiply-add outstanding", t));
    if (fma_pending[t].size() == 0) return;
    fma = fma_pending[t].pop_front();
    latency = int'(cycle - fma.present);
    fma_latency_histogram[latency > 63 ? 63 : latency]++;
    if (fma.checked) begin
      fma_latency_checked++;
      if (latency > fma_latency_worst) fma_latency_worst = latency;
      if (latency > 12)
        error($sformatf("thread %0d: unstalled multiply-add completed %0d cycles after issue, limit 12",
                        t, latency));
    end
    completions[t]++;
    lane_fmas[t] += fma.lanes;
    if (first_completion[t] < 0) first_completion[t] = cycle;
    last_completion[t] = cycle;
  endtask

  task automatic sample_store();
    int t;
    store_t expected;
    pending_t store;
    int latency;

    // Bus holding
    if (previous_valid && !previous_ready) begin
      if (st_valid !== 1'b1 || st_thread !== previous_thread || st_data !== previous_data
          || st_byte_en !== previous_byte_en)
        error("store bus changed while st_valid was high and st_ready low");
    end

    if (st_valid === 1'b0) begin
      previous_valid = 1'b0;
      bus_shown = 1'b0;
      return;
    end
    if (st_valid !== 1'b1 || $isunknown(st_thread)) begin
      error($sformatf("st_valid %b st_thread %b", st_valid, st_thread));
      previous_valid = 1'b0;
      return;
    end

    t = st_thread;
    last_activity = cycle;
    if (!bus_shown) begin
      bus_shown = 1'b1;
      if (store_expected[t].size() == 0 || store_pending[t].size() == 0) begin
        error($sformatf("thread %0d: store on the bus with none expected", t));
      end else begin
        expected = store_expected[t][0];
        store = store_pending[t][0];
        check_store(t, expected);
        latency = int'(cycle - store.present);
        store_latency_histogram[latency > 63 ? 63 : latency]++;
        if (store.checked) begin
          store_latency_checked++;
          if (latency > store_latency_worst) store_latency_worst = latency;
          if (latency > 6)
            error($sformatf("thread %0d: unstalled store data %0d cycles after issue, limit 6",
                            t, latency));
        end
      end
    end

    previous_valid   = 1'b1;
    previous_ready   = st_ready;
    previous_thread  = st_thread;
    previous_data    = st_data;
    previous_byte_en = st_byte_en;

    if (st_ready) begin
      if (store_expected[t].size() != 0) void'(store_expected[t].pop_front());
      if (store_pending[t].size() != 0) void'(store_pending[t].pop_front());
      stores_seen[t]++;
      bus_shown = 1'b0;
    end
  endtask

  function automatic void check_store(int t, store_t expected);
    bit new_mode_only = 1'b0;
    bit old_mode_only = 1'b0;
    bit accepted;
    if (expected.either && fma_present_cycle[t].exists(expected.fma_index)) begin
      longint presented = fma_present_cycle[t][expected.fma_index];
      new_mode_only = presented > strict_new_mode_after;
      old_mode_only = presented < strict_old_mode_before;
    end
    accepted = st_byte_en === expected.byte_en
              && ((!old_mode_only && st_data === expected.data)
                  || (expected.either && !new_mode_only && st_data === expected.alternative));
    if (!accepted) begin
      error($sformatf("thread %0d store %0d differs: byte enables %h, expected %h", t,
                      stores_seen[t], st_byte_en, expected.byte_en));
      for (int j = 0; j < 8; j++)
        if (st_data[64*j +: 64] !== expected.data[64*j +: 64])
          $display("        doubleword %0d: %h, expected %h%s", j, st_data[64*j +: 64],
                   expected.data[64*j +: 64],
                   expected.either ? $sformatf(" or %h", expected.alternative[64*j +: 64]) : "");
    end
  endfunction

  // -------------------------------------------------------------------------
  // Assertions
  // -------------------------------------------------------------------------

  bit assertions_on = 1'b0;

  a_store_hold: assert property (@(posedge clk) disable iff (!rst_n || !assertions_on)
      st_valid && !st_ready |=> st_valid && $stable(st_thread) && $stable(st_data)
                                && $stable(st_byte_en))
    else $error("store bus not held while st_ready was low");

  a_quiet_in_reset: assert property (@(posedge clk) disable iff (!assertions_on)
      !rst_n && $past(!rst_n) |-> iss_credit == 2'b00 && !st_valid && !cmp_valid)
    else $error("iss_credit, st_valid or cmp_valid active in core reset");

  a_no_ready_in_reset: assert property (@(posedge apb_pclk) disable iff (!assertions_on)
      !apb_presetn |-> !apb_pready)
    else $error("apb_pready high in APB reset");

  function automatic bit undriven_clear(logic [511:0] data, logic [63:0] byte_en);
    for (int j = 0; j < 8; j++) begin
      if (byte_en[8*j +: 8] != 8'h00 && byte_en[8*j +: 8] != 8'hFF) return 1'b0;
      if (byte_en[8*j +: 8] == 8'h00 && data[64*j +: 64] != 64'h0) return 1'b0;
    end
    return 1'b1;
  endfunction

  a_undriven_clear: assert property (@(posedge clk) disable iff (!rst_n || !assertions_on)
      st_valid |-> undriven_clear(st_data, st_byte_en))
    else $error("store doubleword not driven but nonzero, or partly enabled");

  // -------------------------------------------------------------------------
  // APB master
  // -------------------------------------------------------------------------

  bit apb_busy = 1'b0;

  // The access starts at the next falling edge of apb_pclk, or at once
  // when the caller is already at one.
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output logic slverr, output int waits,
                            input bit at_edge = 1'b0);
    if (!at_edge) @(negedge apb_pclk);
    apb_psel    = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite  = write;
    apb_paddr   = address;
    apb_pwdata  = wdata;
    apb_busy    = 1'b1;
    @(negedge apb_pclk);
    apb_penable = 1'b1;
    waits = 0;
    forever begin
      #(pclk_period / 4.0);
      if (apb_pready === 1'b1) break;
      @(negedge apb_pclk);
      waits++;
      if (waits == 400) begin
        error($sformatf("APB %s of 0x%03h: no apb_pready after 400 cycles",
                        write ? "write" : "read", address));
        break;
      end
    end
    rdata  = apb_prdata;
    slverr = apb_pslverr;
    @(negedge apb_pclk);
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = random32() % 2 != 0;
    apb_paddr   = 12'(random32());
    apb_pwdata  = random32();
    apb_busy    = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] data, bit expect_error = 1'b0);
    logic [31:0] rdata;
    logic slverr;
    int waits;
    apb_access(1'b1, address, data, rdata, slverr, waits);
    if (slverr !== expect_error)
      error($sformatf("APB write of 0x%03h: apb_pslverr %b, expected %b", address, slverr,
                      expect_error));
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] data,
                          input bit expect_error = 1'b0);
    logic slverr;
    int waits;
    apb_access(1'b0, address, 32'h0, data, slverr, waits);
    if (slverr !== expect_error)
      error($sformatf("APB read of 0x%03h: apb_pslverr %b, expected %b", address, slverr,
                      expect_error));
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    apb_read(address, data);
    if (data !== expected)
      error($sformatf("%s: read 0x%08h from 0x%03h, expected 0x%08h", what, data, address, expected));
  endtask

  // -------------------------------------------------------------------------
  // Test sequencing
  // -------------------------------------------------------------------------

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic reset_both();
    assertions_on = 1'b0;
    reset_check_on = 1'b0;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    core_in_reset = 1'b1;
    flush_core_model();
    repeat (3) @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    wait_cycles(4);
    reset_check_on = 1'b1;
    assertions_on = 1'b1;
    wait_cycles(4);
    release_request = 1'b1;
    wait (!core_in_reset);
    wait_credits();
  endtask

  task automatic wait_credits();
    longint start = cycle;
    while (owed[0] != 0 || owed[1] != 0) begin
      @(posedge clk);
      if (cycle - start > 5000) begin
        error("credits not returned after reset");
        return;
      end
    end
  endtask

  task automatic push_instruction(int t, logic [31:0] word, logic [511:0] data = '0,
                                  int delay = 0, bit probe = 1'b0);
    issue_t entry;
    entry.rec.tag     = t ? 8'h11 : 8'h01;
    entry.rec.delay   = 16'(delay);
    entry.rec.word    = word;
    entry.rec.byte_en = '0;
    entry.rec.data    = data;
    entry.probe       = probe;
    issue_queue[t].push_back(entry);
    if (op_class(word) == OP_FMA) fma_pushed[t]++;
  endtask

  task automatic expect_store(int t, logic [63:0] byte_en, logic [511:0] data,
                              bit either = 1'b0, logic [511:0] alternative = '0);
    store_t entry;
    entry.byte_en     = byte_en;
    entry.data        = data;
    entry.either      = either;
    entry.alternative = alternative;
    entry.fma_index   = fma_pushed[t] - 1;
    store_expected[t].push_back(entry);
  endtask

  task automatic load_register(int t, int number, logic [63:0] value, int delay = 0);
    push_instruction(t, load_word(0, number), all_lanes(value), delay);
  endtask

  task automatic store_register(int t, int number, logic [63:0] value, bit probe = 1'b0);
    push_instruction(t, store_word(0, number), '0, 0, probe);
    expect_store(t, '1, all_lanes(value));
  endtask

  function automatic bit drained();
    for (int t = 0; t < 2; t++)
      if (issue_queue[t].size() != 0 || owed[t] != 0 || load_queue[t].size() != 0
          || fma_pending[t].size() != 0 || store_pending[t].size() != 0
          || store_expected[t].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_drain(string what, int tail = 40);
    last_activity = cycle;
    while (!drained()) begin
      @(posedge clk);
      if (cycle - last_activity > 3000) begin
        error($sformatf("%s: no progress for 3000 cycles", what));
        report_state();
        $display("BENCH FAIL");
        $finish;
      end
    end
    // Nothing more may come out
    wait_cycles(tail);
  endtask

  task automatic clear_flags();
    apb_write(ADDR_FLAGS0, 32'h1F);
    apb_write(ADDR_FLAGS1, 32'h1F);
  endtask

  task automatic check_flags(logic [4:0] flags0, logic [4:0] flags1, string what);
    apb_expect(ADDR_FLAGS0, {27'h0, flags0}, {what, ", FLAGS0"});
    apb_expect(ADDR_FLAGS1, {27'h0, flags1}, {what, ", FLAGS1"});
  endtask

  // -------------------------------------------------------------------------
  // Program runner
  // -------------------------------------------------------------------------

  logic [631:0] program_memory [0:MAX_RECORDS-1];

  task automatic run_program(string name);
    string path = {cases_dir, "/", name, ".prog.hex"};
    int file;
    int count;
    int index;
    int expected_completions = -1;
    int decoded_completions = 0;
    logic [9:0] expected_flags = 'x;
    logic [31:0] mode = 32'h0;
    record_t rec;

    file = $fopen(path, "r");
    if (file == 0) begin
      error($sformatf("cannot open %s", path));
      return;
    end
    $fclose(file);
    for (int i = 0; i < MAX_RECORDS; i++) program_memory[i] = {8'hFF, 624'h0};
    $readmemh(path, program_memory);

    count = 0;
    while (count < MAX_RECORDS && program_memory[count][631:624] !== 8'hFF) count++;
    if (count == MAX_RECORDS) begin
      error($sformatf("%s: no end record", path));
      return;
    end
    for (int i = 0; i < count; i++) begin
      rec = program_memory[i];
      if (rec.tag == 8'h04) expected_completions = rec.word;
      if (rec.tag == 8'h03) expected_flags = {rec.word[12:8], rec.word[4:0]};
    end

    // Leading MODE record, else RNE
    index = 0;
    while (index < count && program_memory[index][631:624] == 8'h05) begin
      rec = program_memory[index];
      mode = rec.word;
      index++;
    end
    apb_write(ADDR_MODE, mode);
    clear_flags();
    reset_observations();

    while (index < count) begin
      // One stretch of instructions up to the next MODE record
      while (index < count && program_memory[index][631:624] != 8'h05) begin
        rec = program_memory[index];
        case (rec.tag)
          8'h01, 8'h11: begin
            int t = rec.tag[4];
            issue_t entry;
            entry.rec = rec;
            entry.probe = 1'b0;
            issue_queue[t].push_back(entry);
            if (op_class(rec.word) == OP_FMA) begin
              fma_pushed[t]++;
              decoded_completions++;
            end
          end
          8'h02, 8'h12: begin
            int t = rec.tag[4];
            store_t entry;
            entry.byte_en = rec.byte_en;
            entry.data = rec.data;
            entry.either = 1'b0;
            entry.alternative = '0;
            entry.fma_index = 0;
            store_expected[t].push_back(entry);
          end
          8'h03, 8'h04: ;
          default: error($sformatf("%s: unknown tag %02h in record %0d", path, rec.tag, index));
        endcase
        index++;
      end
      wait_drain(name);
      while (index < count && program_memory[index][631:624] == 8'h05) begin
        rec = program_memory[index];
        apb_write(ADDR_MODE, rec.word);
        index++;
      end
    end

    if (expected_completions >= 0 && expected_completions != decoded_completions)
      error($sformatf("%s: file expects %0d completions, its instructions give %0d", name,
                      expected_completions, decoded_completions));
    if (completions[0] + completions[1] != decoded_completions)
      error($sformatf("%s: %0d completions, expected %0d", name, completions[0] + completions[1],
                      decoded_completions));
    if (!$isunknown(expected_flags))
      check_flags(expected_flags[4:0], expected_flags[9:5], name);
    $display("%s: %0d records, %0d completions (%0d, %0d), %0d stores (%0d, %0d)", name, count,
             completions[0] + completions[1], completions[0], completions[1],
             stores_seen[0] + stores_seen[1], stores_seen[0], stores_seen[1]);
  endtask

  function automatic string histogram(int counts[64]);
    string text = "";
    for (int i = 0; i < 64; i++)
      if (counts[i] != 0) text = {text, $sformatf(" %0d:%0d", i, counts[i])};
    return text == "" ? " none" : text;
  endfunction

  task automatic report_latency(string what);
    $display("%s: store latency (cycles:count)%s", what, histogram(store_latency_histogram));
    $display("%s: multiply-add latency (cycles:count)%s", what, histogram(fma_latency_histogram));
    $display("%s: unstalled stores checked %0d, worst %0d; unstalled multiply-adds checked %0d, worst %0d",
             what, store_latency_checked, store_latency_worst, fma_latency_checked,
             fma_latency_worst);
  endtask

  // -------------------------------------------------------------------------
  // Directed sequences
  // -------------------------------------------------------------------------

  // Independent multiply-adds and stores one a cycle on an idle unit, so
  // every one is unstalled and its latency is checked.
  task automatic latency_probe();
    ready_policy = SR_HIGH;
    for (int t = 0; t < 2; t++) begin
      load_register(t, 20, F_ONE);
      load_register(t, 21, F_TWO);
    end
    wait_drain("probe loads");
    wait_cycles(20);
    reset_observations();
    for (int k = 0; k < 12; k++)
      for (int t = 0; t < 2; t++) begin
        if (k % 3 == 2) begin
          store_register(t, 20 + k % 2, k % 2 ? F_TWO : F_ONE, 1'b1);
        end else begin
          // 1 * 2 + 1 = 3 into registers 24 to 31
          push_instruction(t, fma_word(0, 0, 0, 0, 24 + k % 8, 20, 21, 20), '0, 0, 1'b1);
        end
      end
    wait_drain("latency probe");
    if (store_latency_checked < 8 || fma_latency_checked < 16)
      error("latency probe: too few instructions checked");
  endtask

  // fma(+-1, 1, +-3 * 2^-54) exposes every rounding mode
  function automatic logic [63:0] rounded_positive(int mode);
    return (mode == 0 || mode == 3) ? F_ONE_UP : F_ONE;
  endfunction

  function automatic logic [63:0] rounded_negative(int mode);
    return SIGN | ((mode == 0 || mode == 2) ? F_ONE_UP : F_ONE);
  endfunction

  task automatic load_mode_operands(int t);
    load_register(t, 1, F_ONE);
    load_register(t, 2, F_SMALL);
    load_register(t, 3, SIGN | F_SMALL);
    load_register(t, 4, SIGN | F_ONE);
  endtask

  task automatic check_mode_results(int t, int mode);
    push_instruction(t, fma_word(0, 0, 0, 0, 5, 1, 1, 2));
    push_instruction(t, fma_word(0, 0, 0, 0, 6, 4, 1, 3));
    store_register(t, 5, rounded_positive(mode));
    store_register(t, 6, rounded_negative(mode));
  endtask

  task automatic load_flag_operands(int t);
    load_register(t, 10, F_INF);
    load_register(t, 11, F_ZERO);
    load_register(t, 12, F_BIG);
    load_register(t, 13, F_TINY);
    load_register(t, 14, F_ONE);
    load_register(t, 15, F_SMALL);
  endtask

  // Multiply-adds in RNE that raise NV, OF and NX, UF and NX, or NX alone
  task automatic raise_flag(int t, logic [4:0] flag, int target = 16);
    case (flag)
      FLAG_NV: begin
        push_instruction(t, fma_word(0, 0, 0, 0, target, 10, 11, 11));
        store_register(t, target, F_QNAN);
      end
      FLAG_OF: begin
        push_instruction(t, fma_word(0, 0, 0, 0, target, 12, 12, 11));
        store_register(t, target, F_INF);
      end
      FLAG_UF: begin
        push_instruction(t, fma_word(0, 0, 0, 0, target, 13, 13, 11));
        store_register(t, target, F_ZERO);
      end
      default: begin
        push_instruction(t, fma_word(0, 0, 0, 0, target, 14, 14, 15));
        store_register(t, target, F_ONE_UP);
      end
    endcase
  endtask

  // Raises one flag in one lane alone (kinds 0 to 3: NX, OF, UF, NV) or,
  // with kind 4, has the NV operands in a lane whose pipe is not selected.
  // Every other lane gets an exact result.
  task automatic lane_flag_case(int t, int lane, int kind, output logic [4:0] flags);
    logic [63:0]  a_lane = F_ONE;
    logic [63:0]  b = F_ONE;
    logic [63:0]  c_lane = F_ZERO;
    logic [63:0]  result_lane;
    logic [63:0]  result_other;
    logic [511:0] a_data;
    logic [511:0] c_data;
    logic [511:0] expected;
    int           pipes = 0;

    case (kind)
      0: begin
        c_lane = F_SMALL;
        result_other = F_ONE;
        result_lane = F_ONE_UP;
        flags = FLAG_NX;
      end
      1: begin
        a_lane = F_BIG;
        b = F_TWO;
        result_other = F_TWO;
        result_lane = F_INF;
        flags = FLAG_OF | FLAG_NX;
      end
      2: begin
        a_lane = F_TINY;
        b = F_TINY;
        result_other = F_TINY;
        result_lane = F_ZERO;
        flags = FLAG_UF | FLAG_NX;
      end
      default: begin
        a_lane = F_INF;
        b = F_ZERO;
        result_other = F_ZERO;
        result_lane = F_QNAN;
        flags = FLAG_NV;
      end
    endcase
    a_data = all_lanes(F_ONE);
    a_data[64*lane +: 64] = a_lane;
    c_data = all_lanes(F_ZERO);
    c_data[64*lane +: 64] = c_lane;
    expected = all_lanes(result_other);
    expected[64*lane +: 64] = result_lane;

    if (kind == 4) begin
      pipes = lane % 2 ? 1 : 2;
      flags = 5'h0;
      for (int j = lane % 2; j < 8; j += 2) expected[64*j +: 64] = F_SIX;
    end

    push_instruction(t, load_word(0, 1), a_data);
    push_instruction(t, load_word(0, 2), all_lanes(b));
    push_instruction(t, load_word(0, 3), c_data);
    push_instruction(t, load_word(0, 7), all_lanes(F_SIX));
    push_instruction(t, fma_word(0, pipes, 0, 0, 7, 1, 2, 3));
    push_instruction(t, store_word(0, 7));
    expect_store(t, '1, expected);
  endtask

  task automatic test_apb();
    logic [31:0] data;
    logic slverr;
    int waits;
    logic [11:0] bad_addresses[$] = '{12'h010, 12'h014, 12'h040, 12'h100, 12'h800, 12'hFFC,
                                      12'h001, 12'h002, 12'h003, 12'h005, 12'h00A, 12'h00F};
    int clear_offsets[$] = '{0, 1, 2, 3, 5, 8, 13, 21, 34, 55};

    // Reset values
    apb_expect(ADDR_MODE,   32'h0, "reset value of MODE");
    apb_expect(ADDR_FLAGS0, 32'h0, "reset value of FLAGS0");
    apb_expect(ADDR_FLAGS1, 32'h0, "reset value of FLAGS1");
    apb_expect(ADDR_STATUS, STATUS_READY, "STATUS with the core running");

    // MODE fields, and a MODE read without wait states
    apb_write(ADDR_MODE, 32'hFFFF_FFFF);
    apb_expect(ADDR_MODE, 32'h0000_000F, "MODE after writing all ones");
    apb_write(ADDR_MODE, 32'h0000_0009);
    apb_access(1'b0, ADDR_MODE, 32'h0, data, slverr, waits);
    if (data !== 32'h9 || slverr !== 1'b0 || waits != 0)
      error($sformatf("MODE read: 0x%08h, pslverr %b, %0d wait states; expected 0x9, 0, 0",
                      data, slverr, waits));

    // Modes reach the instructions presented after the write
    load_mode_operands(0);
    load_mode_operands(1);
    wait_drain("mode operands");
    for (int mode = 1; mode <= 4; mode++) begin
      int mode0 = mode % 4;
      int mode1 = (mode + 2) % 4;
      apb_write(ADDR_MODE, 32'(mode1 << 2 | mode0));
      check_mode_results(0, mode0);
      check_mode_results(1, mode1);
      wait_drain($sformatf("modes %0d and %0d", mode0, mode1));
    end

    // Unmapped and unaligned addresses
    apb_write(ADDR_MODE, 32'h0);
    load_flag_operands(0);
    load_flag_operands(1);
    wait_drain("flag operands");
    raise_flag(0, FLAG_UF);
    wait_drain("UF in thread 0");
    apb_write(ADDR_MODE, 32'h0000_0006);
    foreach (bad_addresses[i]) begin
      apb_access(1'b1, bad_addresses[i], 32'hFFFF_FFFF, data, slverr, waits);
      if (slverr !== 1'b1 || waits != 0)
        error($sformatf("write of 0x%03h: pslverr %b after %0d wait states, expected 1 at once",
                        bad_addresses[i], slverr, waits));
      apb_access(1'b0, bad_addresses[i], 32'h0, data, slverr, waits);
      if (slverr !== 1'b1 || data !== 32'h0 || waits != 0)
        error($sformatf("read of 0x%03h: 0x%08h, pslverr %b after %0d wait states, expected 0, 1 at once",
                        bad_addresses[i], data, slverr, waits));
    end
    apb_expect(ADDR_MODE,   32'h6, "MODE after accesses to other addresses");
    apb_expect(ADDR_FLAGS0, {27'h0, FLAG_UF | FLAG_NX}, "FLAGS0 after accesses to other addresses");
    apb_expect(ADDR_STATUS, STATUS_READY, "STATUS after accesses to other addresses");
    apb_write(ADDR_MODE, 32'h0);

    // RW1C of the flags
    raise_flag(0, FLAG_NV);
    raise_flag(1, FLAG_OF);
    wait_drain("NV and OF");
    check_flags(FLAG_NV | FLAG_UF | FLAG_NX, FLAG_OF | FLAG_NX, "flags raised");
    apb_write(ADDR_FLAGS0, 32'h0000_0001);
    check_flags(FLAG_NV | FLAG_UF, FLAG_OF | FLAG_NX, "FLAGS0 after clearing NX");
    apb_write(ADDR_FLAGS0, 32'h0000_0000);
    apb_write(ADDR_FLAGS1, 32'hFFFF_FFE0);
    check_flags(FLAG_NV | FLAG_UF, FLAG_OF | FLAG_NX, "flags after writing zeros");
    apb_write(ADDR_FLAGS0, 32'h0000_0010);
    apb_write(ADDR_FLAGS1, 32'h0000_0004);
    check_flags(FLAG_UF, FLAG_NX, "flags after clearing NV and OF");
    clear_flags();
    check_flags(5'h0, 5'h0, "flags after clearing all");

    // A read that starts after a completion sees its flag
    for (int k = 0; k < 4; k++) begin
      int t = k % 2;
      logic [4:0] flag = (k < 2) ? FLAG_NV : FLAG_OF;
      int seen = completions[t];
      raise_flag(t, flag);
      wait (completions[t] != seen);
      apb_read(t ? ADDR_FLAGS1 : ADDR_FLAGS0, data);
      if ((data[4:0] & flag) !== flag || data[31:5] !== '0)
        error($sformatf("thread %0d: flag read started after the completion gave 0x%02h, missing 0x%02h",
                        t, data, flag));
      wait_drain("flag after completion");
      clear_flags();
    end

    // A clear removes the flags of every multiply-add completed before it
    // began. NX raised while it is in progress may stay or go, and NX
    // raised once it has completed stays.
    foreach (clear_offsets[k]) begin
      int offset = clear_offsets[k];
      raise_flag(0, FLAG_OF);
      wait_drain("OF before the clear");
      fork
        apb_write(ADDR_FLAGS0, 32'h1F);
        begin
          wait (apb_busy);
          wait_cycles(offset);
          raise_flag(0, FLAG_NX, 17);
        end
      join
      wait_drain("NX during the clear");
      apb_read(ADDR_FLAGS0, data);
      if ((data & ~32'(FLAG_NX)) != 32'h0)
        error($sformatf("FLAGS0 0x%08h after a clear with NX raised %0d cycles into it, OF must be gone",
                        data, offset));
      apb_write(ADDR_FLAGS0, 32'h1F);
      raise_flag(0, FLAG_NX, 18);
      wait_drain("NX after the clear");
      apb_expect(ADDR_FLAGS0, {27'h0, FLAG_NX}, "FLAGS0 with NX raised after a clear");
      clear_flags();
    end

    // Each flag from each lane alone, thread 1 five lanes further on
    for (int lane = 0; lane < 8; lane++)
      for (int kind = 0; kind < 5; kind++) begin
        logic [4:0] flags0;
        logic [4:0] flags1;
        lane_flag_case(0, lane, kind, flags0);
        lane_flag_case(1, (lane + 5) % 8, (kind + 2) % 5, flags1);
        wait_drain("lane flags");
        check_flags(flags0, flags1, $sformatf("case %0d in lane %0d and case %0d in lane %0d",
                                              kind, lane, (kind + 2) % 5, (lane + 5) % 8));
        clear_flags();
      end

    // Dropped returns
    apb_expect(ADDR_STATUS, STATUS_READY, "STATUS before dropped returns");
    stray_return_request[0] = 1'b1;
    wait (!stray_return_request[0]);
    apb_expect(ADDR_STATUS, STATUS_READY | 32'h1, "STATUS after a dropped return in thread 0");
    stray_return_request[1] = 1'b1;
    wait (!stray_return_request[1]);
    apb_expect(ADDR_STATUS, STATUS_READY | 32'h3, "STATUS after a dropped return in thread 1");
    apb_write(ADDR_STATUS, 32'h0000_0101);
    apb_expect(ADDR_STATUS, STATUS_READY | 32'h2, "STATUS after clearing bit 0");
    apb_write(ADDR_STATUS, 32'hFFFF_FFFF);
    apb_expect(ADDR_STATUS, STATUS_READY, "STATUS after clearing all");

    // A load in flight is not a dropped return
    push_instruction(1, load_word(0, 9), all_lanes(F_TWO));
    store_register(1, 9, F_TWO);
    wait_drain("load after dropped returns");
    apb_expect(ADDR_STATUS, STATUS_READY, "STATUS after a matched return");
    check_flags(5'h0, 5'h0, "flags at the end");
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    logic slverr;
    int waits;

    // Operands of the first instruction after the reset
    load_register(0, 1, F_ONE);
    load_register(0, 2, F_SMALL);
    wait_drain("operands");
    apb_write(ADDR_MODE, 32'h0000_0005);

    // Traffic in registers 8 to 15 of both threads
    load_policy = LD_RANDOM;
    for (int k = 0; k < 40; k++)
      for (int t = 0; t < 2; t++) begin
        load_register(t, 8 + k % 4, F_TWO);
        push_instruction(t, fma_word(0, 0, 0, 0, 12 + k % 4, 8 + k % 4, 8 + k % 4, 8 + k % 4));
        store_register(t, 12 + k % 4, F_SIX);
      end
    wait_cycles(120);
    ready_policy = SR_LOW;
    wait_cycles(30);
    load_policy = LD_HOLD;
    wait_cycles(40);
    if (load_queue[0].size() + load_queue[1].size() == 0 || st_valid !== 1'b1)
      error("core_reset: no load outstanding or no store pending before the reset");
    $display("core reset with %0d loads outstanding, %0d stores expected",
             load_queue[0].size() + load_queue[1].size(),
             store_expected[0].size() + store_expected[1].size());

    // Reset, asserted between edges
    #(clk_period * 0.3);
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    flush_core_model();
    wait_cycles(5);

    // FLAGS0 completes without a round trip while the core is in reset
    apb_access(1'b0, ADDR_FLAGS0, 32'h0, data, slverr, waits);
    if (slverr !== 1'b0 || waits > 8)
      error($sformatf("FLAGS0 read in core reset: pslverr %b after %0d wait states", slverr, waits));
    wait_cycles(5);

    // Release: a stray return in the first cycle, then the RTZ check in the
    // first cycle allowed and a load answered in the next
    load_policy = LD_FAST;
    ready_policy = SR_HIGH;
    push_instruction(0, fma_word(0, 0, 0, 0, 3, 1, 1, 2));
    store_register(0, 3, F_ONE);
    push_instruction(1, load_word(0, 4), all_lanes(F_SIX));
    store_register(1, 4, F_SIX);
    stray_return_with_release = 1'b1;
    release_request = 1'b1;
    wait (!core_in_reset);
    wait_credits();
    wait_drain("first instructions after the core reset");
    $display("core reset released in cycle %0d, first credits in cycles %0d and %0d, first multiply-add presented in cycle %0d",
             release_cycle, first_credit[0], first_credit[1],
             fma_present_cycle[0][fma_presented[0] - 1]);

    apb_write(ADDR_STATUS, 32'h3);
    apb_expect(ADDR_STATUS, STATUS_READY, "STATUS after the core reset");
    apb_expect(ADDR_MODE, 32'h5, "MODE after the core reset");
    load_policy = LD_RANDOM;
    run_program("forms");
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    logic slverr;
    int waits;
    longint reset_cycle;
    int traffic = 320;

    load_register(0, 1, F_ONE);
    load_register(0, 2, F_SMALL);
    load_register(1, 1, F_ONE);
    load_register(1, 5, F_INF);
    load_register(1, 6, F_ZERO);
    wait_drain("operands");
    apb_write(ADDR_MODE, 32'h5);

    // NV of thread 1 is carried across before the reset
    push_instruction(1, fma_word(0, 0, 0, 0, 7, 5, 6, 6));
    store_register(1, 7, F_QNAN);
    push_instruction(0, fma_word(0, 0, 0, 0, 3, 1, 1, 2));
    store_register(0, 3, F_ONE);
    wait_drain("before the APB reset");
    check_flags(FLAG_NX, FLAG_NV, "flags before the APB reset");

    // Traffic through the reset: thread 0 depends on the mode, thread 1 is exact
    for (int k = 0; k < traffic; k++) begin
      push_instruction(0, fma_word(0, 0, 0, 0, 8 + k % 8, 1, 1, 2));
      push_instruction(0, store_word(0, 8 + k % 8));
      expect_store(0, '1, all_lanes(F_ONE_UP), 1'b1, all_lanes(F_ONE));
      push_instruction(1, fma_word(0, 0, 0, 0, 8 + k % 8, 1, 1, 1));
      store_register(1, 8 + k % 8, F_TWO);
    end
    wait_cycles(100);

    // Reset between edges of apb_pclk
    @(posedge apb_pclk);
    #3.0;
    reset_cycle = cycle;
    strict_old_mode_before = reset_cycle - 100;
    apb_presetn = 1'b0;
    repeat (3) @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    apb_access(1'b0, ADDR_MODE, 32'h0, data, slverr, waits, 1'b1);
    if (data !== 32'h0 || slverr !== 1'b0)
      error($sformatf("MODE read started with the APB reset release: 0x%08h, pslverr %b",
                      data, slverr));
    apb_expect(ADDR_STATUS, STATUS_READY, "STATUS after the APB reset");
    strict_new_mode_after = cycle;
    apb_expect(ADDR_FLAGS1, 32'h0, "FLAGS1 after the APB reset");
    apb_read(ADDR_FLAGS0, data);
    if (data & ~32'h1)
      error($sformatf("FLAGS0 after the APB reset: 0x%08h, only NX may be raised", data));
    apb_expect(ADDR_MODE, 32'h0, "MODE after the APB reset");
    if (issue_queue[0].size() == 0)
      error("apb_reset: traffic ended before the reset mode was checked");
    $display("APB reset in cycle %0d, reset mode settled by cycle %0d, %0d instructions still queued",
             reset_cycle, strict_new_mode_after, issue_queue[0].size() + issue_queue[1].size());
    wait_drain("traffic through the APB reset");
    strict_new_mode_after = 64'h7FFF_FFFF_FFFF_FFFF;
    strict_old_mode_before = -1;

    // A flag cannot reach the APB domain within 20 ns of its WB, so one
    // raised just before an APB reset must be delivered after it. The flag
    // comes at a different point of the round trip each time.
    load_flag_operands(1);
    wait_drain("flag operands");
    for (int k = 0; k < 16; k++) begin
      int seen = completions[1];
      wait_cycles(1 + 3 * k);
      raise_flag(1, FLAG_OF);
      wait (completions[1] != seen);
      wait_cycles(k % 4 * 3);
      #(clk_period * 0.1);
      apb_presetn = 1'b0;
      repeat (2) @(posedge apb_pclk);
      @(negedge apb_pclk);
      apb_presetn = 1'b1;
      wait_drain("OF before an APB reset");
      apb_expect(ADDR_FLAGS1, {27'h0, FLAG_OF | FLAG_NX},
                 $sformatf("FLAGS1 after an APB reset %0d cycles after the completion of OF",
                           k % 4 * 3 + 1));
      apb_write(ADDR_FLAGS1, 32'h1F);
    end

    // RNE after the reset
    push_instruction(0, fma_word(0, 0, 0, 0, 3, 1, 1, 2));
    store_register(0, 3, F_ONE_UP);
    wait_drain("after the APB reset");
    check_flags(FLAG_NX, 5'h0, "flags at the end");
    apb_expect(ADDR_STATUS, STATUS_READY, "STATUS at the end");
  endtask

  // -------------------------------------------------------------------------
  // Handshake around resets
  // -------------------------------------------------------------------------

  // rst_n alone, asserted or released between edges of clk
  task automatic assert_core_reset();
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    flush_core_model();
  endtask

  task automatic release_core_reset();
    iss_valid = 1'b0;
    ld_valid = 1'b0;
    rst_n = 1'b1;
    release_cycle = cycle;
    first_credit[0] = -1;
    first_credit[1] = -1;
    core_in_reset = 1'b0;
  endtask

  // APB outputs known from the release of the APB reset
  bit apb_known_check = 1'b0;

  always @(posedge apb_pclk)
    if (apb_known_check && $isunknown({apb_pready, apb_pslverr}))
      error($sformatf("apb_pready %b, apb_pslverr %b after the APB reset", apb_pready, apb_pslverr));

  // Both resets low from time 0 and each held for 8 edges of its clock. The
  // first edge of apb_pclk comes after rst_n has risen.
  task automatic power_up();
    #(power_on_release - $realtime);
    release_core_reset();

    // Nothing is judged before the APB reset has acted
    repeat (2) @(posedge apb_pclk);
    reset_check_on = 1'b1;
    assertions_on = 1'b1;
    repeat (6) @(posedge apb_pclk);
    @(negedge apb_pclk);
    apb_presetn = 1'b1;
    apb_known_check = 1'b1;
    wait_credits();
  endtask

  task automatic test_power_on();
    $display("power-on: rst_n released at %.3f ns, apb_presetn at %.3f ns, credits back in cycle %0d",
             power_on_release, power_on_release + 1.3 + 7.5 * pclk_period, cycle);
    apb_expect(ADDR_MODE,   32'h0, "MODE after power-on");
    apb_expect(ADDR_FLAGS0, 32'h0, "FLAGS0 after power-on");
    apb_expect(ADDR_FLAGS1, 32'h0, "FLAGS1 after power-on");
    apb_expect(ADDR_STATUS, STATUS_READY, "STATUS after power-on");
  endtask

  // A multiply-add that raises a flag in one thread and a return with no load
  // outstanding in the other, then rst_n alone 0 to 70 cycles after the
  // completion. Both must be in the APB registers once the credits are back.
  task automatic test_flags_reset();
    logic [4:0] kinds[4] = '{FLAG_NV, FLAG_OF, FLAG_UF, FLAG_NX};
    string lost = "";

    apb_write(ADDR_MODE, 32'h0);
    load_flag_operands(0);
    load_flag_operands(1);
    wait_drain("flag operands");
    clear_flags();
    apb_write(ADDR_STATUS, 32'h3);

    for (int delay = 0; delay <= 70; delay++) begin
      int t = delay % 2;
      int u = 1 - t;
      logic [4:0] flag = kinds[delay / 2 % 4];
      logic [4:0] raised = (flag == FLAG_NV) ? flag : flag | FLAG_NX;
      int seen = completions[t];
      int presented = fma_presented[t];
      int errors_before = errors;

      // Each step meets the handshake at another point
      wait_cycles(7 * (delay % 8));

      // The return comes a few cycles before the completion
      raise_flag(t, flag);
      wait (fma_presented[t] != presented);
      wait_cycles(8);
      stray_return_request[u] = 1'b1;
      wait (completions[t] != seen);
      @(posedge clk);
      wait_cycles(delay);
      #0.2;
      if (stray_return_request[u])
        error($sformatf("thread %0d: no return presented before the core reset", u));
      assert_core_reset();
      wait_cycles(10);
      release_request = 1'b1;
      wait (!core_in_reset);
      wait_credits();

      apb_expect(t ? ADDR_FLAGS1 : ADDR_FLAGS0, {27'h0, raised},
                 $sformatf("FLAGS%0d, core reset %0d cycles after the completion", t, delay));
      apb_expect(ADDR_STATUS, STATUS_READY | 32'(1 << u),
                 $sformatf("STATUS, core reset %0d cycles after the completion", delay));
      apb_write(t ? ADDR_FLAGS1 : ADDR_FLAGS0, 32'h1F);
      apb_write(ADDR_STATUS, 32'h3);
      if (errors != errors_before) lost = {lost, $sformatf(" %0d", delay)};
    end
    $display("flags_reset: flags or dropped returns lost with the core reset at cycles:%s",
             lost == "" ? " none" : lost);
  endtask

  // Modes of both threads around an Eulerian circuit of the four modes, so
  // that every ordered pair of different modes is written once in 12 steps
  localparam int MODE_CIRCUIT[12] = '{0, 1, 2, 3, 0, 2, 0, 3, 2, 1, 3, 1};

  function automatic logic [31:0] circuit_mode(int step);
    return 32'(MODE_CIRCUIT[(step + 5) % 12] << 2 | MODE_CIRCUIT[step % 12]);
  endfunction

  // fma(+-1, 1, +-3 * 2^-54) and their stores give a different pair of
  // results in each mode. The old mode's result is accepted only from
  // instructions presented before the MODE write has completed.
  task automatic mode_group(int t, logic [31:0] mode, logic [31:0] old_mode, int target);
    int code = int'(mode >> 2 * t) & 3;
    int old_code = int'(old_mode >> 2 * t) & 3;
    push_instruction(t, fma_word(0, 0, 0, 0, target, 1, 1, 2));
    push_instruction(t, fma_word(0, 0, 0, 0, target + 1, 4, 1, 3));
    push_instruction(t, store_word(0, target));
    expect_store(t, '1, all_lanes(rounded_positive(code)), 1'b1,
                 all_lanes(rounded_positive(old_code)));
    push_instruction(t, store_word(0, target + 1));
    expect_store(t, '1, all_lanes(rounded_negative(code)), 1'b1,
                 all_lanes(rounded_negative(old_code)));
  endtask

  // rst_n is low for 10 cycles and rises at offset ns after a rising edge of
  // apb_pclk. The setup phase of a MODE write is driven at the falling edge
  // that follows. The read before it fixes the phase of the handshake, and
  // edge_index moves the write along a round trip.
  task automatic mode_release_step(int step, int edge_index, real offset);
    logic [31:0] old_mode = circuit_mode(step);
    logic [31:0] new_mode = circuit_mode(step + 1);
    realtime launch;
    bit written = 1'b0;
    int group = 0;

    apb_expect(ADDR_STATUS, STATUS_READY, "STATUS before a MODE write at the core release");
    @(posedge apb_pclk);
    launch = $realtime + (2 + edge_index) * pclk_period;
    fork
      begin
        #(launch + offset - 10.0 * clk_period - $realtime);
        assert_core_reset();
        for (int t = 0; t < 2; t++) mode_group(t, new_mode, old_mode, 16);
        #(10.0 * clk_period);
        release_core_reset();
        while (!written) begin
          @(posedge clk);
          for (int t = 0; t < 2; t++)
            if (issue_queue[t].size() == 0 && !written) begin
              group++;
              mode_group(t, new_mode, old_mode, 16 + 2 * (group % 4));
            end
        end
      end
      begin
        #(launch - $realtime);
        apb_write(ADDR_MODE, new_mode);
        strict_new_mode_after = cycle;
        written = 1'b1;
        for (int t = 0; t < 2; t++) mode_group(t, new_mode, old_mode, 24);
      end
    join
    wait_drain($sformatf("MODE write with rst_n released %.2f ns after edge %0d", offset,
                         edge_index), 4);
    strict_new_mode_after = 64'h7FFF_FFFF_FFFF_FFFF;
  endtask

  task automatic test_mode_release();
    int step = 0;
    string stale = "";

    load_mode_operands(0);
    load_mode_operands(1);
    wait_drain("mode operands");
    apb_write(ADDR_MODE, circuit_mode(0));
    for (int edge_index = 0; edge_index < 6; edge_index++)
      for (int tick = 0; tick < 40; tick++) begin
        int errors_before = errors;
        mode_release_step(step, edge_index, tick * pclk_period / 40.0);
        if (errors != errors_before)
          stale = {stale, $sformatf(" %0d/%.2f", edge_index, tick * pclk_period / 40.0)};
        step++;
      end
    $display("mode_release: %0d MODE writes with clk at %.3f ns; wrong mode at edge/release offset (ns):%s",
             step, clk_period, stale == "" ? " none" : stale);
  endtask

  task automatic report_rate();
    longint first;
    longint last;
    if (first_completion[0] < 0 && first_completion[1] < 0) begin
      error("workload: no completion");
      return;
    end
    first = first_completion[0];
    if (first < 0 || (first_completion[1] >= 0 && first_completion[1] < first))
      first = first_completion[1];
    last = last_completion[0] > last_completion[1] ? last_completion[0] : last_completion[1];
    $display("workload: %0d lane multiply-adds completed in cycles %0d to %0d", lane_fmas[0] + lane_fmas[1],
             first, last);
    $display("FIGURE fma_per_cycle %.3f", real'(lane_fmas[0] + lane_fmas[1]) / real'(last - first + 1));
  endtask

  // -------------------------------------------------------------------------
  // Main sequence
  // -------------------------------------------------------------------------

  initial begin
    random_state = 32'h9E37_79B9 ^ 32'(seed) * 32'h0100_0193;
    if (random_state == 0) random_state = 1;
    #0.01;
    for (int t = 0; t < 2; t++) begin
      last_present[t] = -100;
      fma_pushed[t] = 0;
      fma_presented[t] = 0;
    end
    reset_observations();
    flush_core_model();
    if (power_on) power_up();
    else reset_both();
    issue_enable = 1'b1;

    case (test_name)
      "workload": begin
        load_policy = LD_FAST;
        run_program("workload");
        report_rate();
      end
      "forms", "modes": begin
        run_program(test_name);
      end
      "arith": begin
        load_policy = LD_FAST;
        random_arbiter = 1'b1;
        run_program("arith");
      end
      "bypass": begin
        run_program("bypass");
        report_latency("bypass program");
        latency_probe();
        report_latency("bypass probe");
      end
      "loads": begin
        load_policy = LD_MIXED;
        random_arbiter = 1'b1;
        run_program("loads");
        $display("loads: data returned 1 cycle after the load %0d times, 2 to 10 cycles %0d, 11 to 19 cycles %0d, 20 or more %0d",
                 return_delays[0], return_delays[1], return_delays[2], return_delays[3]);
        if (return_delays[0] == 0 || return_delays[3] == 0)
          error("loads: returns not spread from the next cycle to long after");
      end
      "stores": begin
        ready_policy = SR_STORES;
        ready_start = cycle;
        load_policy = LD_RANDOM;
        run_program("stores");
        report_latency("stores program");
        latency_probe();
        report_latency("stores probe");
      end
      "threads": begin
        random_arbiter = 1'b1;
        run_program("threads");
        if (last_completion[1] >= 0)
          $display("FIGURE thread1_fma_per_cycle %.3f",
                   real'(lane_fmas[1]) / real'(last_completion[1] - first_completion[1] + 1));
        else
          error("threads: no completion in thread 1");
      end
      "apb":        test_apb();
      "core_reset": test_core_reset();
      "apb_reset":  test_apb_reset();
      "power_on":     test_power_on();
      "flags_reset":  test_flags_reset();
      "mode_release": test_mode_release();
      "handshake": begin
        test_power_on();
        test_flags_reset();
        test_mode_release();
      end
      default:      error($sformatf("unknown test %s", test_name));
    endcase

    wait_cycles(20);
    if (!drained()) begin
      error("work left over at the end");
      report_state();
    end
    $display("test %s: %0d cycles, %0d errors", test_name, cycle, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
