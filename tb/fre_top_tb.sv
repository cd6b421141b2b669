module fre_top_tb;

  localparam int LANES = 5;
  localparam int ESTIMATE_WIDTH = 9;
  localparam int INTENSITY_WIDTH = 8;
  localparam int ESTIMATE_BUS = LANES * ESTIMATE_WIDTH;
  localparam int INTENSITY_BUS = LANES * INTENSITY_WIDTH;
  localparam int FIELD_WORD = 2 * ESTIMATE_BUS + 1;
  localparam int LATENCY = 146;
  localparam int STIMULUS_SIZE = 16384;
  localparam int EXPECTED_SIZE = 131072;
  localparam int PLAN_SIZE = 512;
  localparam int EDGE_SIZE = 32768;
  localparam int SLOTS = 4096;
  localparam int PROBE_CYCLES = 576;
  localparam int PROBE_LONGEST = PROBE_CYCLES - 64;

  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] CONTROL = 12'h004;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] STAGE_ENABLE = 12'h010;
  localparam logic [11:0] STAGE_SHIFT_LO = 12'h014;
  localparam logic [11:0] STAGE_SHIFT_HI = 12'h018;
  localparam logic [11:0] MONITOR_CONTROL = 12'h01C;
  localparam logic [11:0] MONITOR_WINDOW = 12'h020;
  localparam logic [11:0] RESULT_LO = 12'h030;
  localparam logic [11:0] RESULT_HI = 12'h034;
  localparam logic [31:0] ID_VALUE = 32'h4652_0C05;

  localparam int BUSY = 0;
  localparam int REFUSED = 1;
  localparam int CORE_RESET_SEEN = 2;
  localparam int CORE_IN_RESET = 3;
  localparam int RESULT_NEW = 4;
  localparam logic [31:0] STATUS_RESERVED = 32'h00FF_FFE0;

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] BUSY_TRANSFER = 2'b01;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;
  localparam logic [2:0] WORD = 3'b010;

  // step kinds and candidate kinds, as written by model/gen_top_cases.py
  localparam int APPLY = 1;
  localparam int APPLY_BUSY = 2;
  localparam int APPLY_FABRIC_RESET = 3;
  localparam int APPLY_CORE_RESET = 4;
  localparam int CORE_RESET = 5;
  localparam int FABRIC_RESET = 6;
  localparam int CORE_RESET_APPLY = 7;
  localparam int REGISTERS = 8;
  localparam int RESULT_READS = 9;
  localparam int WINDOW_LOW = 10;
  localparam int FABRIC_CLOCK_PAUSE = 11;
  localparam int FINISH = 255;
  localparam int LOAD = 1;
  localparam int NO_LOAD = 2;
  localparam int ACCEPT_FROM = 3;

  localparam int TRANSFER = 0;
  localparam int FABRIC_RESET_ENTRY = 1;
  localparam int OTHER_SUBORDINATE = 2;

  // ports
  logic clk;
  logic rst_n;
  logic hclk;
  logic hresetn;
  logic smp_valid;
  logic [INTENSITY_BUS-1:0] smp_data;
  wire fld_valid;
  wire [ESTIMATE_BUS-1:0] fld_re;
  wire [ESTIMATE_BUS-1:0] fld_im;
  logic pt_in_valid;
  logic [511:0] pt_in_data;
  wire pt_out_valid;
  wire [511:0] pt_out_data;
  logic hsel;
  logic [11:0] haddr;
  logic [1:0] htrans;
  logic hwrite;
  logic [2:0] hsize;
  logic [31:0] hwdata;
  wire hready;
  wire [31:0] hrdata;
  wire hreadyout;
  wire hresp;
  logic scan_en;
  logic [15:0] scan_in;
  wire [15:0] scan_out;
  logic other_waiting;

  assign hready = other_waiting ? 1'b0 : hreadyout;

  fre_top dut (
    .clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn),
    .smp_valid(smp_valid), .smp_data(smp_data),
    .fld_valid(fld_valid), .fld_re(fld_re), .fld_im(fld_im),
    .pt_in_valid(pt_in_valid), .pt_in_data(pt_in_data), .pt_out_valid(pt_out_valid), .pt_out_data(pt_out_data),
    .hsel(hsel), .haddr(haddr), .htrans(htrans), .hwrite(hwrite), .hsize(hsize), .hwdata(hwdata), .hready(hready),
    .hrdata(hrdata), .hreadyout(hreadyout), .hresp(hresp),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // run settings
  real clk_period;
  real hclk_phase;
  real reset_offset;
  string test_name;

  // plan
  logic [INTENSITY_BUS:0] stimulus [STIMULUS_SIZE];
  logic [FIELD_WORD-1:0] expected [EXPECTED_SIZE];
  logic [159:0] plan [PLAN_SIZE];
  int stimulus_length;
  int base_length;
  int end_cycle;
  int sustain_low;
  int sustain_high;
  bit background;
  int step_total;
  int step_kind [PLAN_SIZE];
  int step_cycle [PLAN_SIZE];
  int step_arg [PLAN_SIZE];
  int step_arg2 [PLAN_SIZE];
  logic [76:0] step_config [PLAN_SIZE];
  int request_edge [PLAN_SIZE];
  int step_reset [PLAN_SIZE];
  int event_total;
  int event_low [PLAN_SIZE];
  int event_high [PLAN_SIZE];
  int event_step [PLAN_SIZE];
  int event_first [PLAN_SIZE];
  int event_count [PLAN_SIZE];
  int candidate_total;
  int candidate_kind [PLAN_SIZE];
  int candidate_value [PLAN_SIZE];
  int candidate_offset [PLAN_SIZE];
  bit candidate_alive [PLAN_SIZE];
  int candidate_bad_edge [PLAN_SIZE];
  logic [FIELD_WORD-1:0] candidate_bad_value [PLAN_SIZE];

  // time keeping
  int current_step;
  int edge_count;
  int hclk_count;
  int edges_at_hclk;
  bit started;

  // core side
  int next_event;
  int outputs_checked;
  int words_checked;
  bit have_last_word;
  logic [511:0] last_word;
  bit pt_sent_valid [16];
  logic [511:0] pt_sent_data [16];
  int pt_force_from;
  int pt_force_to;
  int pt_fall_from;
  int pt_fall_to;
  longint prefix [EDGE_SIZE];
  int reset_total;
  int reset_fall [64];
  int reset_release [64];
  int reset_pt_first [64];
  int valid_outputs;
  int block_starts [$];
  int worst_latency;
  bit previous_fld_valid;

  // scan
  int scan_seed;
  bit probing;
  int scan_out_edge;
  logic [15:0] scan_out_first;

  // bus
  typedef struct {
    int kind;
    logic sel;
    logic [1:0] trans;
    logic write;
    logic [2:0] size;
    logic [11:0] address;
    logic [31:0] data;
    int cycles;
    int id;
    real core_reset_delay;
    real core_reset_length;
    int core_reset_step;
    int role;
    bit stretch;
  } transfer_t;

  // STATUS polls issued by the bus model itself, with RESULT_LO and RESULT_HI right behind a new result
  typedef struct {
    logic [31:0] status;
    int status_edge;
    bit has_result;
    logic [31:0] low;
    logic [31:0] high;
    int low_edge;
  } poll_t;

  localparam int POLL_STATUS = 1;
  localparam int POLL_LOW = 2;
  localparam int POLL_HIGH = 3;

  transfer_t bus_queue [$];
  transfer_t bus_urgent [$];
  bit bus_polling;
  int idle_address;
  real clk_pause;
  int polls_in_flight;
  poll_t poll_pending;
  poll_t poll_records [$];
  int next_id;
  bit result_done [SLOTS];
  bit result_error [SLOTS];
  bit result_aborted [SLOTS];
  logic [31:0] result_data [SLOTS];
  int result_hclk [SLOTS];
  int result_edges [SLOTS];
  int fabric_reset_left;

  // register model
  logic [11:0] shadow_enable;
  logic [31:0] shadow_shift_lo;
  logic [15:0] shadow_shift_hi;
  logic shadow_monitor;
  logic [15:0] shadow_window;

  // monitor model
  bit monitor_on;
  int monitor_window;
  int monitor_off_since;
  bit epoch_fresh;
  int epoch_low;
  int epoch_high;
  int epoch_request;
  int epoch_window;
  int epoch_grid [$];
  bit earlier_valid;
  bit earlier_fresh;
  int earlier_low;
  int earlier_high;
  int earlier_window;
  int earlier_grid [$];
  bit delta_possible [16];
  bit fabric_reset_seen;
  int last_poll_edge;
  int last_result_edge;
  bit results_missable;
  real hclk_pause;
  bit pause_check;
  bit overruns_allowed;
  int pause_edge;
  int results_checked;
  int raw_pairs_checked;

  always @(posedge clk) edge_count = edge_count + 1;

  always @(posedge hclk) begin
    hclk_count = hclk_count + 1;
    edges_at_hclk = edge_count;
  end

  task automatic fail(input string reason);
    $display("BENCH FAIL %s (time %0.3f ns, clk edge %0d)", reason, $realtime, edge_count);
    $error("%s", reason);
    $finish;
  endtask

  function automatic string describe(input logic [FIELD_WORD-1:0] value);
    string text;
    text = $sformatf("valid %0d re", value[FIELD_WORD-1]);
    for (int lane = 0; lane < LANES; lane++)
      text = {text, $sformatf(" %0d", $signed(value[ESTIMATE_BUS + ESTIMATE_WIDTH * lane +: ESTIMATE_WIDTH]))};
    text = {text, " im"};
    for (int lane = 0; lane < LANES; lane++)
      text = {text, $sformatf(" %0d", $signed(value[ESTIMATE_WIDTH * lane +: ESTIMATE_WIDTH]))};
    return text;
  endfunction

  function automatic logic [INTENSITY_BUS-1:0] random_samples();
    logic [INTENSITY_BUS-1:0] value;
    for (int lane = 0; lane < LANES; lane++) value[INTENSITY_WIDTH * lane +: INTENSITY_WIDTH] = $urandom;
    return value;
  endfunction

  function automatic logic [511:0] random_word();
    logic [511:0] value;
    for (int part = 0; part < 16; part++) value[32 * part +: 32] = $urandom;
    return value;
  endfunction

  // setup

  task automatic setup();
    string base;
    int phase_ps;
    int offset_ps;
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("hclk_phase_ps=%d", phase_ps)) phase_ps = 370;
    if (!$value$plusargs("reset_offset_ps=%d", offset_ps)) offset_ps = 0;
    hclk_phase = phase_ps / 1000.0;
    reset_offset = offset_ps / 1000.0;

    clk = 0;
    hclk = 0;
    rst_n = 0;
    hresetn = 0;
    smp_valid = 0;
    smp_data = 0;
    pt_in_valid = 0;
    pt_in_data = 0;
    hsel = 0;
    haddr = 0;
    htrans = IDLE;
    hwrite = 0;
    hsize = WORD;
    hwdata = 0;
    scan_en = 0;
    scan_in = 0;
    scan_seed = 1;
    probing = 0;
    scan_out_edge = -1;
    scan_out_first = 0;
    other_waiting = 0;
    edge_count = 0;
    hclk_count = 0;
    edges_at_hclk = 0;
    started = 0;
    current_step = 0;

    for (int index = 0; index < STIMULUS_SIZE; index++) stimulus[index] = 0;
    for (int index = 0; index < EXPECTED_SIZE; index++) expected[index] = 0;
    for (int index = 0; index < PLAN_SIZE; index++) plan[index] = 0;
    base = {"tests/cases/top/", test_name};
`ifdef FRE_TB_PROBE
    if (test_name == "fabric_reset_skew") skew_plan();
    else begin
`endif
    $readmemh({base, ".stimulus.hex"}, stimulus);
    $readmemh({base, ".expected.hex"}, expected);
    $readmemh({base, ".plan.hex"}, plan);
    read_plan();
`ifdef FRE_TB_PROBE
    end
`endif

    next_event = 0;
    outputs_checked = 0;
    words_checked = 0;
    have_last_word = 0;
    last_word = 0;
    for (int index = 0; index < 16; index++) begin
      pt_sent_valid[index] = 0;
      pt_sent_data[index] = 0;
    end
    pt_force_from = -1;
    pt_force_to = -1;
    pt_fall_from = -1;
    pt_fall_to = -1;
    for (int index = 0; index < EDGE_SIZE; index++) prefix[index] = 0;
    reset_total = 0;
    valid_outputs = 0;
    worst_latency = 0;
    previous_fld_valid = 0;
    next_id = 0;
    for (int index = 0; index < SLOTS; index++) begin
      result_done[index] = 0;
      result_error[index] = 0;
      result_aborted[index] = 0;
      result_data[index] = 0;
      result_hclk[index] = 0;
      result_edges[index] = 0;
    end
    fabric_reset_left = 0;
    bus_polling = 0;
    polls_in_flight = 0;
    idle_address = -1;
    clk_pause = 0.0;
    reset_shadows();
    monitor_on = 0;
    monitor_window = 1024;
    monitor_off_since = 0;
    epoch_fresh = 0;
    epoch_low = 0;
    epoch_high = 0;
    epoch_request = 0;
    epoch_window = 1024;
    earlier_valid = 0;
    earlier_fresh = 0;
    earlier_low = 0;
    earlier_high = 0;
    earlier_window = 1024;
    for (int index = 0; index < 16; index++) delta_possible[index] = 1;
    fabric_reset_seen = 0;
    last_poll_edge = 0;
    last_result_edge = 0;
    results_missable = 1;
    hclk_pause = 0.0;
    pause_check = 0;
    overruns_allowed = 0;
    pause_edge = 0;
    results_checked = 0;
    raw_pairs_checked = 0;
  endtask

  task automatic read_plan();
    int steps;
    int events;
    int candidates;
    logic [159:0] record;
    if (plan[0][159:152] != 8'h01) fail({"no plan header in tests/cases/top/", test_name, ".plan.hex"});
    stimulus_length = plan[0][143:112];
    base_length = plan[0][111:80];
    end_cycle = plan[0][79:48];
    step_total = plan[0][47:32];
    event_total = plan[0][31:16];
    candidate_total = plan[0][15:0];
    steps = 0;
    events = 0;
    candidates = 0;
    sustain_low = 0;
    sustain_high = 0;
    background = 0;
    for (int index = 1; index < PLAN_SIZE; index++) begin
      record = plan[index];
      case (record[159:152])
        8'h02: begin
          step_kind[steps] = record[151:144];
          step_cycle[steps] = record[143:112];
          step_arg[steps] = record[111:96];
          step_arg2[steps] = record[95:80];
          step_config[steps] = record[76:0];
          request_edge[steps] = -1;
          step_reset[steps] = -1;
          steps++;
        end
        8'h03: begin
          event_low[events] = record[143:112];
          event_high[events] = record[111:80];
          event_step[events] = record[79:64];
          event_first[events] = record[63:48];
          event_count[events] = record[47:32];
          events++;
        end
        8'h04: begin
          candidate_kind[candidates] = record[151:144];
          candidate_value[candidates] = record[143:112];
          candidate_offset[candidates] = record[111:80];
          candidate_alive[candidates] = 1;
          candidate_bad_edge[candidates] = -1;
          candidate_bad_value[candidates] = 0;
          candidates++;
        end
        8'h05: begin
          sustain_low = record[143:112];
          sustain_high = record[111:80];
          background = record[72];
        end
        default: ;
      endcase
    end
    if (steps != step_total || events != event_total || candidates != candidate_total)
      fail($sformatf("plan of %s is incomplete: %0d steps, %0d events, %0d candidates", test_name, steps, events, candidates));
    if (step_kind[step_total - 1] != FINISH) fail("plan does not end with a finish step");
  endtask

  // clocks

  task automatic core_clock();
    forever begin
      #(clk_period / 2.0) clk = ~clk;
      if (!clk && clk_pause > 0.0) begin
        #(clk_pause);
        clk_pause = 0.0;
      end
    end
  endtask

  task automatic fabric_clock();
    #(hclk_phase);
    forever begin
      #1.25 hclk = ~hclk;
      if (!hclk && hclk_pause > 0.0) begin
        #(hclk_pause);
        hclk_pause = 0.0;
      end
    end
  endtask

  task automatic watchdog();
    #((end_cycle * clk_period) * 2.0 + 40000.0);
    fail($sformatf("watchdog: the run did not end, control at step kind %0d", step_kind[current_step]));
  endtask

  // core resets

  task automatic core_reset_pulse(input int step, input real delay, input real length);
    int record;
    real phase;
    #(delay);
    // keep reset edges away from clk edges so that the edge count is exact
    phase = $realtime / clk_period - 0.5;
    phase = phase - $floor(phase);
    if (phase < 0.05 || phase > 0.95) #(0.1 * clk_period);
    rst_n = 0;
    record = reset_total;
    reset_total++;
    reset_fall[record] = edge_count;
    reset_release[record] = -1;
    reset_pt_first[record] = 0;
    if (step >= 0) step_reset[step] = record;
    pt_force_from = edge_count + $rtoi(length / clk_period) - 2;
    pt_force_to = pt_force_from + 12;
    pt_fall_from = edge_count + 1;
    pt_fall_to = edge_count + 6;
    monitor_stop(edge_count);
    #(length);
    rst_n = 1;
    reset_release[record] = edge_count;
  endtask

  // core side, once a clk cycle between the edges

  task automatic core_side();
    forever begin
      @(negedge clk);
      if (!probing) core_cycle(edge_count);
    end
  endtask

  task automatic core_cycle(input int now);
    for (int step = 0; step < step_total; step++)
      if ((step_kind[step] == CORE_RESET || step_kind[step] == CORE_RESET_APPLY) && step_cycle[step] == now)
        fork
          core_reset_pulse(step, 0.0, step_arg[step] * clk_period);
        join_none
    if (now >= 4) check_field(now);
    if (now >= 6) check_passthrough(now);
    if (now >= 1 && scan_out !== 16'h0 && scan_out_edge < 0) begin
      scan_out_edge = now;
      scan_out_first = scan_out;
    end
    record_term(now);
    figures(now);
    drive(now + 1);
  endtask

  task automatic drive(input int edge_number);
    logic [INTENSITY_BUS:0] sample;
    bit word_valid;
    logic [511:0] word;
    sample = edge_number < stimulus_length ? stimulus[edge_number] : {1'b0, random_samples()};
    smp_valid = sample[INTENSITY_BUS];
    smp_data = sample[INTENSITY_BUS-1:0];
    if (sample[INTENSITY_BUS] && (edge_number == 0 || !stimulus[edge_number - 1][INTENSITY_BUS]))
      block_starts.push_back(edge_number);
    word = random_word();
    if (edge_number < 40) word_valid = 0;
    else if (edge_number >= pt_force_from && edge_number <= pt_force_to) word_valid = 1;
    else if (edge_number >= pt_fall_from && edge_number <= pt_fall_to) word_valid = 1;
    else word_valid = $urandom_range(0, 99) < (background ? 75 : 50);
    pt_in_valid = word_valid;
    pt_in_data = word;
    // scan inputs must be ignored while scan_en is low
    scan_in = 16'($random(scan_seed));
    pt_sent_valid[edge_number % 16] = word_valid;
    pt_sent_data[edge_number % 16] = word;
  endtask

  task automatic check_field(input int now);
    logic [FIELD_WORD-1:0] observed;
    logic [FIELD_WORD-1:0] wanted;
    int first;
    int alive;
    observed = {fld_valid, fld_re, fld_im};
    if ($isunknown(observed)) fail($sformatf("fld outputs unknown after edge %0d", now));
    outputs_checked++;
    if (next_event < event_total && now >= event_low[next_event]) begin
      first = event_first[next_event];
      alive = 0;
      for (int candidate = first; candidate < first + event_count[next_event]; candidate++) begin
        wanted = expected[candidate_offset[candidate] + now - event_low[next_event]];
        if (candidate_alive[candidate] && observed !== wanted) begin
          candidate_alive[candidate] = 0;
          candidate_bad_edge[candidate] = now;
          candidate_bad_value[candidate] = observed;
        end
        alive += candidate_alive[candidate];
      end
      if (alive == 0) event_failure(next_event);
      if (now == event_high[next_event]) begin
        resolve_event(next_event);
        next_event++;
      end
    end else begin
      wanted = now < base_length ? expected[now] : '0;
      if (observed !== wanted)
        fail($sformatf("field output after edge %0d (sample of edge %0d): expected %s, got %s",
                       now, now - LATENCY, describe(wanted), describe(observed)));
    end
  endtask

  function automatic bit candidate_allowed(input int candidate, input int step);
    int record;
    int release_edge;
    case (candidate_kind[candidate])
      LOAD: begin
        if (step_kind[step] == APPLY_FABRIC_RESET && step_arg[step] == 0) return 0;
        return request_edge[step] >= 0 && candidate_value[candidate] == request_edge[step] + 3;
      end
      NO_LOAD: return step_kind[step] == APPLY_FABRIC_RESET;
      ACCEPT_FROM: begin
        record = step_reset[step];
        if (record < 0) return 0;
        release_edge = reset_release[record];
        return candidate_value[candidate] == release_edge + 4 || candidate_value[candidate] == release_edge + 5;
      end
      default: return 0;
    endcase
  endfunction

  function automatic string candidate_name(input int candidate);
    case (candidate_kind[candidate])
      LOAD: return $sformatf("load at edge %0d", candidate_value[candidate]);
      NO_LOAD: return "no load";
      default: return $sformatf("first sample at edge %0d", candidate_value[candidate]);
    endcase
  endfunction

  task automatic event_failure(input int number);
    int step;
    int first;
    int edge_number;
    step = event_step[number];
    first = event_first[number];
    $display("event of step %0d (kind %0d, cycle %0d, request edge %0d): no candidate explains the outputs",
             step, step_kind[step], step_cycle[step], request_edge[step]);
    for (int candidate = first; candidate < first + event_count[number]; candidate++) begin
      edge_number = candidate_bad_edge[candidate];
      if (edge_number >= 0)
        $display("  %s%s: after edge %0d expected %s, got %s", candidate_name(candidate),
                 candidate_allowed(candidate, step) ? " (allowed)" : "", edge_number,
                 describe(expected[candidate_offset[candidate] + edge_number - event_low[number]]),
                 describe(candidate_bad_value[candidate]));
    end
    fail($sformatf("field outputs from edge %0d match no single configuration load of step %0d", event_low[number], step));
  endtask

  task automatic resolve_event(input int number);
    int step;
    int first;
    int chosen;
    int record;
    string others;
    step = event_step[number];
    first = event_first[number];
    chosen = -1;
    others = "";
    for (int candidate = first; candidate < first + event_count[number]; candidate++)
      if (candidate_alive[candidate]) begin
        if (candidate_allowed(candidate, step) && chosen < 0) chosen = candidate;
        else others = {others, " ", candidate_name(candidate)};
      end
    if (chosen < 0) begin
      $display("outputs of step %0d (kind %0d) are explained only by:%s", step, step_kind[step], others);
      event_failure(number);
    end
    $display("step %0d at cycle %0d: outputs explained by %s", step, step_cycle[step], candidate_name(chosen));
    if (candidate_kind[chosen] == ACCEPT_FROM) begin
      record = step_reset[step];
      if (reset_pt_first[record] != 0 && reset_pt_first[record] != candidate_value[chosen] + 1)
        fail($sformatf("first pass-through word after reset release at edge %0d, first sample at edge %0d",
                       reset_pt_first[record], candidate_value[chosen]));
    end
  endtask

  // pass-through: 0 dropped, 1 accepted, 2 not decided yet
  function automatic int pt_state(input int edge_number);
    for (int record = 0; record < reset_total; record++) begin
      if (edge_number >= reset_fall[record] + 3 && (reset_release[record] < 0 || edge_number <= reset_release[record] + 4))
        return 0;
      if (reset_release[record] >= 0 && edge_number == reset_release[record] + 5)
        return reset_pt_first[record] == 0 ? 2 : (edge_number >= reset_pt_first[record] ? 1 : 0);
    end
    return 1;
  endfunction

  function automatic int pt_record(input int edge_number);
    for (int record = 0; record < reset_total; record++)
      if (reset_release[record] >= 0 && edge_number == reset_release[record] + 5) return record;
    return -1;
  endfunction

  task automatic check_passthrough(input int now);
    int sent;
    bit wanted;
    int state;
    sent = now - 1;
    if ($isunknown(pt_out_valid)) fail($sformatf("pt_out_valid unknown after edge %0d", now));
    state = pt_state(sent);
    if (state == 2 && pt_sent_valid[sent % 16]) begin
      reset_pt_first[pt_record(sent)] = pt_out_valid ? sent : sent + 1;
      state = pt_out_valid;
    end
    wanted = pt_sent_valid[sent % 16] && state == 1;
    if (pt_out_valid !== wanted)
      fail($sformatf("pt_out_valid after edge %0d is %0d, expected %0d (word of edge %0d)", now, pt_out_valid, wanted, sent));
    if (pt_out_valid) begin
      if (pt_out_data !== pt_sent_data[sent % 16])
        fail($sformatf("pt_out_data after edge %0d is not the word presented for edge %0d", now, sent));
      last_word = pt_out_data;
      have_last_word = 1;
      words_checked++;
    end else if (have_last_word && pt_out_data !== last_word)
      fail($sformatf("pt_out_data changed after edge %0d while pt_out_valid is low", now));
  endtask

  task automatic record_term(input int now);
    longint term;
    longint difference;
    int sample;
    int intensity;
    int real_part;
    int imaginary_part;
    term = 0;
    sample = now - LATENCY;
    if (fld_valid === 1'b1 && sample >= 0 && sample < stimulus_length)
      for (int lane = 0; lane < LANES; lane++) begin
        real_part = $signed(fld_re[ESTIMATE_WIDTH * lane +: ESTIMATE_WIDTH]);
        imaginary_part = $signed(fld_im[ESTIMATE_WIDTH * lane +: ESTIMATE_WIDTH]);
        intensity = stimulus[sample][INTENSITY_WIDTH * lane +: INTENSITY_WIDTH];
        difference = real_part * real_part + imaginary_part * imaginary_part - 256 * intensity;
        term += difference * difference;
      end
    if (now > 0 && now < EDGE_SIZE) prefix[now] = prefix[now - 1] + term;
  endtask

  task automatic figures(input int now);
    if (fld_valid === 1'b1 && now >= sustain_low + LATENCY && now <= sustain_high + LATENCY) valid_outputs++;
    if (fld_valid === 1'b1 && !previous_fld_valid && block_starts.size() > 0) begin
      if (now - block_starts[0] + 1 > worst_latency) worst_latency = now - block_starts[0] + 1;
      void'(block_starts.pop_front());
    end
    previous_fld_valid = fld_valid === 1'b1;
  endtask

  // bus functional model, one AHB-Lite manager with one more subordinate behind the same hready

  task automatic complete_poll(input int role, input logic [31:0] data, input bit aborted);
    polls_in_flight--;
    if (aborted) return;
    case (role)
      POLL_STATUS: begin
        poll_pending.status = data;
        poll_pending.status_edge = edges_at_hclk;
        poll_pending.has_result = data[RESULT_NEW];
        if (!data[RESULT_NEW]) poll_records.push_back(poll_pending);
      end
      POLL_LOW: begin
        poll_pending.low = data;
        poll_pending.low_edge = edges_at_hclk;
      end
      default: begin
        poll_pending.high = data;
        poll_records.push_back(poll_pending);
      end
    endcase
  endtask

  task automatic complete(input int id, input logic [31:0] data, input bit error, input bit aborted);
    if (id < 0) return;
    result_data[id % SLOTS] = data;
    result_error[id % SLOTS] = error;
    result_aborted[id % SLOTS] = aborted;
    result_hclk[id % SLOTS] = hclk_count;
    result_edges[id % SLOTS] = edges_at_hclk;
    result_done[id % SLOTS] = 1;
  endtask

  task automatic bus();
    transfer_t address_phase;
    transfer_t data_phase;
    transfer_t next;
    bit address_busy;
    bit data_busy;
    bit data_real;
    bit data_other;
    bit error_first;
    bit ready_sampled;
    bit response_sampled;
    logic [31:0] read_sampled;
    int other_left;
    int reset_length;
    reset_length = 20;
    address_busy = 0;
    data_busy = 0;
    data_real = 0;
    data_other = 0;
    error_first = 0;
    ready_sampled = 1;
    response_sampled = 0;
    read_sampled = 0;
    other_left = 0;
    fabric_reset_left = 20;
    forever begin
      @(negedge hclk);
      if (probing) continue;

      // the edge just passed
      if (!hresetn) begin
        if (data_busy && data_phase.role != 0) complete_poll(data_phase.role, 0, 1);
        if (address_busy && address_phase.role != 0) complete_poll(address_phase.role, 0, 1);
        if (data_busy) complete(data_phase.id, 0, 0, 1);
        if (address_busy) complete(address_phase.id, 0, 0, 1);
        data_busy = 0;
        address_busy = 0;
      end else begin
        if (data_busy) begin
          if (ready_sampled) begin
            if (data_real && response_sampled && !error_first)
              fail($sformatf("ERROR response to address %h without its first cycle", data_phase.address));
            if (data_real && !response_sampled && error_first)
              fail($sformatf("ERROR response to address %h not held in its second cycle", data_phase.address));
            if (data_phase.role != 0) begin
              if (response_sampled) fail("ERROR response to a STATUS or RESULT read");
              complete_poll(data_phase.role, read_sampled, 0);
            end
            complete(data_phase.id, read_sampled, response_sampled, 0);
            data_busy = 0;
          end else if (data_real) begin
            if (!response_sampled)
              fail($sformatf("wait state on an OKAY transfer to address %h", data_phase.address));
            if (error_first) fail($sformatf("ERROR response to address %h longer than two cycles", data_phase.address));
            error_first = 1;
          end
        end
        if (address_busy && ready_sampled) begin
          data_phase = address_phase;
          data_busy = 1;
          address_busy = 0;
          error_first = 0;
          data_real = data_phase.kind == TRANSFER && data_phase.sel && data_phase.trans[1];
          data_other = data_phase.kind == OTHER_SUBORDINATE;
          other_left = data_phase.cycles;
          // clk stops right after the request, so the core loads only after the refused APPLY behind it
          if (data_phase.stretch) clk_pause = 6.0;
          if (data_phase.core_reset_delay >= 0.0)
            fork
              core_reset_pulse(data_phase.core_reset_step, 1.25 + data_phase.core_reset_delay, data_phase.core_reset_length);
            join_none
        end
      end

      // fabric reset and the next address phase
      if (fabric_reset_left > 0) begin
        fabric_reset_left--;
        if (fabric_reset_left == 0) hresetn = 1;
      end
      if (hresetn && !address_busy && bus_urgent.size() > 0) begin
        address_phase = bus_urgent.pop_front();
        address_busy = 1;
      end else if (hresetn && !address_busy && bus_queue.size() == 0 && bus_polling) begin
        address_phase = transfer(STATUS, 0, 0);
        address_phase.id = -1;
        address_phase.role = POLL_STATUS;
        address_busy = 1;
        polls_in_flight++;
      end else if (hresetn && !address_busy && bus_queue.size() > 0) begin
        next = bus_queue.pop_front();
        if (next.kind == FABRIC_RESET_ENTRY) begin
          hresetn = 0;
          fabric_reset_left = next.cycles;
          reset_length = next.cycles;
          complete(next.id, 0, 0, 0);
          fabric_reset_seen = 1;
        end else begin
          address_phase = next;
          address_busy = 1;
        end
      end

      if (address_busy) begin
        hsel = address_phase.sel;
        haddr = address_phase.address;
        htrans = address_phase.trans;
        hwrite = address_phase.write;
        hsize = address_phase.size;
      end else if (idle_address >= 0) begin
        hsel = 1;
        haddr = idle_address;
        htrans = IDLE;
        hwrite = 0;
        hsize = WORD;
      end else begin
        hsel = 0;
        haddr = $urandom;
        htrans = IDLE;
        hwrite = $urandom;
        hsize = WORD;
      end
      hwdata = data_busy && data_phase.write ? data_phase.data : $urandom;
      other_waiting = data_busy && data_other && other_left > 0;
      if (other_waiting) other_left--;

      #0.5;
      ready_sampled = hready;
      response_sampled = hresp;
      read_sampled = hrdata;

      // a poll that shows a new result is followed at once by RESULT_LO, in place of the next poll if there is one
      if (hresetn && data_busy && data_phase.role == POLL_STATUS && ready_sampled && !response_sampled
          && read_sampled[RESULT_NEW]) begin
        next = transfer(RESULT_HI, 0, 0);
        next.id = -1;
        next.role = POLL_HIGH;
        bus_urgent.push_front(next);
        polls_in_flight++;
        next.address = RESULT_LO;
        next.role = POLL_LOW;
        if (address_busy && address_phase.role == POLL_STATUS) begin
          address_phase = next;
          haddr = RESULT_LO;
        end else begin
          bus_urgent.push_front(next);
          polls_in_flight++;
        end
      end
      // AHB-Lite keeps HREADYOUT high in reset, and the cleared register block gives OKAY
      if (!hresetn && started && fabric_reset_left > 0 && fabric_reset_left < reset_length && (hreadyout !== 1'b1 || hresp !== 1'b0))
        fail($sformatf("hreadyout %0d, hresp %0d while hresetn is low", hreadyout, hresp));
      if (hresetn && started) begin
        if ($isunknown(hresp) || $isunknown(hreadyout)) fail("hresp or hreadyout unknown after reset");
        if (!(data_busy && data_real) && (hreadyout !== 1'b1 || hresp !== 1'b0))
          fail($sformatf("hreadyout %0d, hresp %0d with no transfer in its data phase", hreadyout, hresp));
      end
    end
  endtask

  task automatic push(input transfer_t entry, output int id);
    entry.id = next_id;
    id = next_id;
    result_done[id % SLOTS] = 0;
    next_id++;
    bus_queue.push_back(entry);
  endtask

  function automatic transfer_t transfer(input logic [11:0] address, input logic write, input logic [31:0] data);
    transfer_t entry;
    entry.kind = TRANSFER;
    entry.sel = 1;
    entry.trans = NONSEQ;
    entry.write = write;
    entry.size = WORD;
    entry.address = address;
    entry.data = data;
    entry.cycles = 0;
    entry.id = 0;
    entry.core_reset_delay = -1.0;
    entry.core_reset_length = 0.0;
    entry.core_reset_step = -1;
    entry.role = 0;
    entry.stretch = 0;
    return entry;
  endfunction

  function automatic transfer_t fabric_reset_entry(input int cycles);
    transfer_t entry;
    entry = transfer(0, 0, 0);
    entry.kind = FABRIC_RESET_ENTRY;
    entry.cycles = cycles;
    return entry;
  endfunction

  function automatic transfer_t idle_entry();
    transfer_t entry;
    entry = transfer(STAGE_ENABLE, 1, $urandom);
    entry.trans = IDLE;
    return entry;
  endfunction

  task automatic push_read(input logic [11:0] address, output int id);
    push(transfer(address, 0, 0), id);
  endtask

  task automatic push_write(input logic [11:0] address, input logic [31:0] data, output int id);
    push(transfer(address, 1, data), id);
    note_write(address, data);
  endtask

  task automatic wait_for(input int id);
    while (!result_done[id % SLOTS]) @(posedge hclk);
  endtask

  task automatic expect_okay(input int id, input string what);
    if (result_aborted[id % SLOTS]) fail({what, ": transfer aborted"});
    if (result_error[id % SLOTS]) fail({what, ": ERROR response, expected OKAY"});
  endtask

  task automatic read_word(input logic [11:0] address, output logic [31:0] data);
    int id;
    push_read(address, id);
    wait_for(id);
    expect_okay(id, $sformatf("read of %h", address));
    data = result_data[id % SLOTS];
  endtask

  task automatic write_word(input logic [11:0] address, input logic [31:0] data);
    int id;
    push_write(address, data, id);
    wait_for(id);
    expect_okay(id, $sformatf("write of %h", address));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] wanted, input string what);
    logic [31:0] data;
    read_word(address, data);
    if (data !== wanted) fail($sformatf("%s: read of %h returned %h, expected %h", what, address, data, wanted));
  endtask

  task automatic expect_error(input logic [11:0] address, input logic write, input logic [2:0] size, input logic [1:0] trans);
    transfer_t entry;
    int id;
    entry = transfer(address, write, 32'hFFFF_FFFF);
    entry.size = size;
    entry.trans = trans;
    push(entry, id);
    wait_for(id);
    if (!result_error[id % SLOTS])
      fail($sformatf("%s of %h with size %0d: OKAY, expected ERROR", write ? "write" : "read", address, size));
  endtask

  // register model

  task automatic reset_shadows();
    shadow_enable = 0;
    shadow_shift_lo = 0;
    shadow_shift_hi = 0;
    shadow_monitor = 0;
    shadow_window = 16'h0400;
  endtask

  task automatic note_write(input logic [11:0] address, input logic [31:0] data);
    case (address)
      STAGE_ENABLE: shadow_enable = data[11:0];
      STAGE_SHIFT_LO: shadow_shift_lo = data;
      STAGE_SHIFT_HI: shadow_shift_hi = data[15:0];
      MONITOR_CONTROL: shadow_monitor = data[0];
      MONITOR_WINDOW: shadow_window = data[15:0] < 16 ? 16'd16 : data[15:0];
      default: ;
    endcase
  endtask

  function automatic logic [31:0] shadow_value(input logic [11:0] address);
    case (address)
      STAGE_ENABLE: return {20'h0, shadow_enable};
      STAGE_SHIFT_LO: return shadow_shift_lo;
      STAGE_SHIFT_HI: return {16'h0, shadow_shift_hi};
      MONITOR_CONTROL: return {31'h0, shadow_monitor};
      MONITOR_WINDOW: return {16'h0, shadow_window};
      default: return 0;
    endcase
  endfunction

  task automatic write_shadows(input logic [76:0] config_word);
    int id;
    push_write(STAGE_ENABLE, {20'h0, config_word[76:65]}, id);
    push_write(STAGE_SHIFT_LO, config_word[48:17], id);
    push_write(STAGE_SHIFT_HI, {16'h0, config_word[64:49]}, id);
    push_write(MONITOR_CONTROL, {31'h0, config_word[16]}, id);
    push_write(MONITOR_WINDOW, {16'h0, config_word[15:0]}, id);
    wait_for(id);
  endtask

  task automatic check_shadows(input string what);
    int ids [5];
    logic [11:0] addresses [5];
    addresses = '{STAGE_ENABLE, STAGE_SHIFT_LO, STAGE_SHIFT_HI, MONITOR_CONTROL, MONITOR_WINDOW};
    for (int index = 0; index < 5; index++) push_read(addresses[index], ids[index]);
    wait_for(ids[4]);
    for (int index = 0; index < 5; index++) begin
      expect_okay(ids[index], what);
      if (result_data[ids[index] % SLOTS] !== shadow_value(addresses[index]))
        fail($sformatf("%s: shadow %h reads %h, expected %h", what, addresses[index],
                       result_data[ids[index] % SLOTS], shadow_value(addresses[index])));
    end
  endtask

  // RESULT_HI changes only with a read of RESULT_LO, while RESULT_LO may take a result at any time
  task automatic check_reset_values(input string what);
    reset_shadows();
    check_shadows(what);
    expect_read(RESULT_HI, 0, what);
    if (!monitor_on) expect_read(RESULT_LO, 0, what);
    expect_read(CONTROL, 0, what);
    expect_read(ID, ID_VALUE, what);
  endtask

  function automatic bit shadows_match(input logic [76:0] config_word);
    return shadow_enable == config_word[76:65] && shadow_shift_lo == config_word[48:17] &&
           shadow_shift_hi == config_word[64:49] && shadow_monitor == config_word[16] && shadow_window == config_word[15:0];
  endfunction

  task automatic check_status_bits(input logic [31:0] value, input string what);
    if ((value & STATUS_RESERVED) != 0) fail($sformatf("%s: STATUS %h has reserved bits set", what, value));
  endtask

  // monitor results

  function automatic longint window_sum(input int start, input int window);
    if (start < 1 || start + window - 1 >= EDGE_SIZE) return -1;
    return prefix[start + window - 1] - prefix[start - 1];
  endfunction

  task automatic monitor_stop(input int now);
    if (monitor_on) begin
      earlier_valid = 1;
      earlier_fresh = epoch_fresh;
      earlier_low = epoch_low;
      earlier_high = epoch_high;
      earlier_window = epoch_window;
      earlier_grid = epoch_grid;
      monitor_off_since = now;
    end
    monitor_on = 0;
  endtask

  task automatic monitor_load(input int request, input logic [76:0] config_word);
    monitor_stop(request);
    if (config_word[16]) begin
      monitor_on = 1;
      monitor_window = config_word[15:0];
      epoch_fresh = 1;
      epoch_low = request + 1;
      epoch_high = request + 8;
      epoch_request = request;
      epoch_window = monitor_window;
      epoch_grid.delete();
    end
  endtask

  // the windows of one epoch that could give value: starts of the windows after them, or none
  task automatic match_epoch(input bit fresh, input int low, input int high, input int window, ref int grid [$],
                             input int request, input longint value, input int overruns, input int gap, input bit lost,
                             input int now, output bit matched, output int next_grid [$], output bit deltas [16],
                             output int first_start);
    int starts [$];
    int start;
    int allowance;
    bit known;
    allowance = lost ? now / window + 2 : gap >= 0 ? gap / window + 2 : 0;
    matched = 0;
    first_start = -1;
    next_grid.delete();
    for (int index = 0; index < 16; index++) deltas[index] = 0;
    if (fresh) for (int start_edge = low; start_edge <= high; start_edge++) starts.push_back(start_edge);
    else starts = grid;
    foreach (starts[index])
      for (int skipped = fresh ? 0 : overruns; skipped <= overruns + allowance; skipped++) begin
        start = starts[index] + skipped * window;
        if (start + window - 1 < now && window_sum(start, window) == value) begin
          matched = 1;
          if (first_start < 0 || start < first_start) first_start = start;
          known = 0;
          foreach (next_grid[other]) known |= next_grid[other] == start + window;
          if (!known) next_grid.push_back(start + window);
          if (fresh && starts[index] - request >= 0 && starts[index] - request < 16) deltas[starts[index] - request] = 1;
        end
      end
  endtask

  // gap is the distance to the STATUS read before, within which the result arrived
  task automatic monitor_result(input longint value, input int overruns, input int now, input int gap);
    bit matched;
    int span;
    int first_start;
    int next_grid [$];
    bit deltas [16];
    bit any_delta;
    if (!fabric_reset_seen && !overruns_allowed && overruns != 0) fail($sformatf("monitor result with %0d overruns", overruns));
    if (!fabric_reset_seen && !monitor_on && now - gap > monitor_off_since + 80)
      fail($sformatf("monitor result %0d arrived with the monitor disabled since edge %0d", value, monitor_off_since));
    // results may have been missed only while the bench did not poll
    if (gap > 6) results_missable = 1;
    span = results_missable ? now - last_result_edge : -1;
    matched = 0;
    if (monitor_on) begin
      match_epoch(epoch_fresh, epoch_low, epoch_high, epoch_window, epoch_grid, epoch_request, value,
                  fabric_reset_seen ? 0 : overruns, span, fabric_reset_seen || overruns == 255, now, matched, next_grid, deltas,
                  first_start);
      if (matched) begin
        if (epoch_fresh) begin
          any_delta = 0;
          for (int index = 0; index < 16; index++) begin
            delta_possible[index] = delta_possible[index] && deltas[index];
            any_delta |= delta_possible[index];
          end
          if (!any_delta) fail("monitor windows start at another distance from the request than before");
        end
        epoch_fresh = 0;
        epoch_grid = next_grid;
        earlier_valid = 0;
      end
    end
    if (!matched && earlier_valid) begin
      match_epoch(earlier_fresh, earlier_low, earlier_high, earlier_window, earlier_grid, epoch_request, value,
                  fabric_reset_seen ? 0 : overruns, span, fabric_reset_seen || overruns == 255, now, matched, next_grid, deltas,
                  first_start);
      if (matched) begin
        earlier_fresh = 0;
        earlier_grid = next_grid;
      end
    end
    if (!matched) begin
      for (int start = now - 4 * monitor_window; start < now; start++)
        for (int window = 16; window <= 2 * monitor_window; window++)
          if (start + window - 1 < now && window_sum(start, window) == value)
            $display("  the result is the sum of the %0d cycles from output edge %0d (transfer requested at edge %0d)",
                     window, start, epoch_request);
      fail($sformatf("monitor result %0d (overruns %0d) is the sum of no window of %0d cycles of the outputs (%s epoch)",
                     value, overruns, monitor_window, epoch_fresh ? "new" : "running"));
    end
    // the result held when hclk stopped is the first window to end after the last capture
    if (pause_check && (first_start + monitor_window - 1 < pause_edge - 24 || first_start > pause_edge + 24))
      fail($sformatf("first monitor result after hclk resumed covers the window from edge %0d, hclk stopped at edge %0d",
                     first_start, pause_edge));
    pause_check = 0;
    fabric_reset_seen = 0;
    results_missable = 0;
    last_result_edge = now;
    results_checked++;
  endtask

  task automatic process_polls();
    poll_t record;
    int gap;
    while (poll_records.size() > 0) begin
      record = poll_records.pop_front();
      check_status_bits(record.status, "STATUS poll");
      if (record.status[BUSY] || record.status[REFUSED])
        fail($sformatf("STATUS %h between transfers", record.status));
      gap = record.status_edge - last_poll_edge;
      last_poll_edge = record.status_edge;
      if (gap > 6) results_missable = 1;
      if (record.has_result) begin
        if (record.high[31:21] != 0) fail("RESULT_HI has reserved bits set");
        monitor_result({record.high[20:0], record.low}, record.status[31:24], record.low_edge, gap);
      end
    end
  endtask

  task automatic stop_polling();
    bus_polling = 0;
    while (polls_in_flight > 0 || bus_urgent.size() > 0) @(posedge hclk);
    process_polls();
  endtask

  task automatic background_access();
    int choice;
    logic [11:0] address;
    logic [31:0] data;
    logic [11:0] shadows [5];
    shadows = '{STAGE_ENABLE, STAGE_SHIFT_LO, STAGE_SHIFT_HI, MONITOR_CONTROL, MONITOR_WINDOW};
    choice = $urandom_range(0, 9);
    address = shadows[$urandom_range(0, 4)];
    if (choice < 2) expect_read(ID, ID_VALUE, "background");
    else if (choice < 5) expect_read(address, shadow_value(address), "background");
    else if (choice < 7) begin
      data = $urandom;
      if (address == MONITOR_WINDOW) data = data % 48;
      write_word(address, data);
    end else repeat ($urandom_range(1, 12)) @(posedge hclk);
  endtask

  task automatic idle_until(input int target);
    bus_polling = 1;
    while (edge_count < target) begin
      if (background) background_access();
      else @(posedge hclk);
      process_polls();
    end
    stop_polling();
  endtask

  task automatic wait_until(input int target, input int step);
    while (edge_count < target) @(posedge hclk);
    if (edge_count > target + 2) fail($sformatf("bench: step %0d reached its edge %0d late, at %0d", step, target, edge_count));
  endtask

  // configuration transfers

  // an APPLY and STATUS reads behind it; returns the request edge
  task automatic request_transfer(input int step, input int reads, output int request,
                                  output int apply_id, output int status_ids [$]);
    transfer_t entry;
    int id;
    entry = transfer(CONTROL, 1, 32'h1);
    if (step >= 0 && step_kind[step] == APPLY_CORE_RESET) begin
      entry.core_reset_delay = step_arg[step] * 0.01 + reset_offset;
      entry.core_reset_length = step_arg2[step];
      entry.core_reset_step = step;
    end
    push(entry, apply_id);
    status_ids.delete();
    for (int index = 0; index < reads; index++) begin
      push_read(STATUS, id);
      status_ids.push_back(id);
    end
    wait_for(id);
    request = result_edges[apply_id % SLOTS];
    if (step >= 0) request_edge[step] = request;
  endtask

  // BUSY is set for the read ending two cycles after the APPLY and clear from the read ending eight after it
  task automatic check_transfer_reads(input int apply_id, ref int status_ids [$], input bit refused, input int slack,
                                      input string what);
    logic [31:0] status;
    int distance;
    bit cleared;
    expect_okay(apply_id, what);
    cleared = 0;
    foreach (status_ids[index]) begin
      expect_okay(status_ids[index], what);
      status = result_data[status_ids[index] % SLOTS];
      distance = result_hclk[status_ids[index] % SLOTS] - result_hclk[apply_id % SLOTS];
      check_status_bits(status, what);
      if (status[CORE_IN_RESET] || status[CORE_RESET_SEEN]) fail($sformatf("%s: STATUS %h shows a core reset", what, status));
      if (distance == 2 && !status[BUSY]) fail($sformatf("%s: BUSY not set two cycles after APPLY (STATUS %h)", what, status));
      if (distance >= 8 + slack && status[BUSY]) fail($sformatf("%s: BUSY still set %0d cycles after APPLY", what, distance));
      if (cleared && status[BUSY]) fail($sformatf("%s: BUSY set again without an APPLY", what));
      cleared = cleared || (!status[BUSY] && distance >= 2);
      if (!refused && status[REFUSED]) fail($sformatf("%s: APPLY refused (STATUS %h)", what, status));
      if (refused && distance >= 4 && !status[REFUSED]) fail($sformatf("%s: REFUSED not set (STATUS %h)", what, status));
    end
  endtask

  task automatic apply(input logic [76:0] config_word, input string what);
    int request;
    int apply_id;
    int status_ids [$];
    write_shadows(config_word);
    request_transfer(-1, 10, request, apply_id, status_ids);
    check_transfer_reads(apply_id, status_ids, 0, 0, what);
    monitor_load(request, config_word);
  endtask

  task automatic clear_status(input logic [31:0] bits, input string what);
    logic [31:0] status;
    write_word(STATUS, bits);
    read_word(STATUS, status);
    check_status_bits(status, what);
    if ((status & bits & 32'h6) != 0) fail($sformatf("%s: STATUS %h after clearing %h", what, status, bits));
  endtask

  task automatic step_apply(input int step);
    logic [76:0] config_word;
    int request;
    int apply_id;
    int status_ids [$];
    string what;
    config_word = step_config[step];
    what = $sformatf("APPLY of step %0d", step);
    idle_until(step_cycle[step] - 70);
    if (!step_arg[step][0]) write_shadows(config_word);
    else if (!shadows_match(config_word)) fail("bench: the plan expects other shadows than were written");
    check_shadows(what);
    wait_until(step_cycle[step], step);
    request_transfer(step, 10, request, apply_id, status_ids);
    check_transfer_reads(apply_id, status_ids, 0, 0, what);
    monitor_load(request, config_word);
  endtask

  task automatic step_apply_busy(input int step);
    transfer_t entry;
    logic [76:0] config_word;
    int apply_id;
    int other_id;
    int id;
    int status_ids [$];
    string what;
    config_word = step_config[step];
    what = $sformatf("APPLY while BUSY, step %0d", step);
    idle_until(step_cycle[step] - 70);
    write_shadows(config_word);
    check_shadows(what);
    wait_until(step_cycle[step], step);
    entry = transfer(CONTROL, 1, 32'h1);
    entry.stretch = step_arg[step][0];
    push(entry, apply_id);
    push_write(STAGE_ENABLE, {20'h0, ~config_word[76:65]}, id);
    push(transfer(CONTROL, 1, 32'h1), other_id);
    status_ids.delete();
    for (int index = 0; index < 14; index++) begin
      push_read(STATUS, id);
      status_ids.push_back(id);
    end
    wait_for(id);
    request_edge[step] = result_edges[apply_id % SLOTS];
    expect_okay(other_id, what);
    check_transfer_reads(apply_id, status_ids, 1, entry.stretch ? 3 : 0, what);
    write_word(STAGE_SHIFT_LO, ~config_word[48:17]);
    write_word(STAGE_SHIFT_HI, {16'h0, ~config_word[64:49]});
    check_shadows(what);
    clear_status(32'h0000_0002, what);
    monitor_load(request_edge[step], config_word);
  endtask

  task automatic step_apply_fabric_reset(input int step);
    logic [76:0] config_word;
    int apply_id;
    int id;
    int status_id;
    string what;
    config_word = step_config[step];
    what = $sformatf("fabric reset %0d cycles after APPLY, step %0d", step_arg[step], step);
    if (config_word[16] || monitor_on) fail("bench: the monitor must be off around a fabric reset during a transfer");
    idle_until(step_cycle[step] - 70);
    write_shadows(config_word);
    check_shadows(what);
    wait_until(step_cycle[step], step);
    push(transfer(CONTROL, 1, 32'h1), apply_id);
    for (int index = 0; index < step_arg[step]; index++) push(idle_entry(), id);
    push(fabric_reset_entry(step_arg2[step]), id);
    push_read(STATUS, status_id);
    wait_for(status_id);
    request_edge[step] = result_edges[apply_id % SLOTS];
    expect_okay(status_id, what);
    if (result_data[status_id % SLOTS] !== 32'h0)
      fail($sformatf("%s: first STATUS read after the reset is %h, expected 0", what, result_data[status_id % SLOTS]));
    check_reset_values(what);
  endtask

  // STATUS reads around a core reset until it has come and gone
  task automatic watch_core_reset(input string what, ref int status_ids [$]);
    logic [31:0] status;
    int seen_at;
    int polls;
    int id;
    seen_at = -1;
    polls = 0;
    forever begin
      foreach (status_ids[index]) begin
        id = status_ids[index];
        expect_okay(id, what);
        status = result_data[id % SLOTS];
        check_status_bits(status, what);
        if (status[REFUSED]) fail($sformatf("%s: REFUSED set without a refused APPLY (STATUS %h)", what, status));
        if (status[CORE_IN_RESET] && seen_at < 0) seen_at = result_hclk[id % SLOTS];
        if (seen_at >= 0 && result_hclk[id % SLOTS] >= seen_at + 2 && status[BUSY])
          fail($sformatf("%s: BUSY still set after the core reset was seen (STATUS %h)", what, status));
        // a short reset may come and go between two reads, and CORE_RESET_SEEN then stands for it
        if ((seen_at >= 0 || status[CORE_RESET_SEEN] && rst_n === 1'b1) && !status[CORE_IN_RESET]) begin
          if (!status[CORE_RESET_SEEN]) fail($sformatf("%s: CORE_RESET_SEEN cleared by itself", what));
          if (status[BUSY]) fail($sformatf("%s: BUSY set after the core reset", what));
          return;
        end
      end
      polls++;
      if (polls > 60) fail($sformatf("%s: the core reset %s in STATUS", what, seen_at < 0 ? "never shows" : "never ends"));
      status_ids.delete();
      push_read(STATUS, id);
      status_ids.push_back(id);
      wait_for(id);
    end
  endtask

  task automatic step_apply_core_reset(input int step);
    logic [76:0] config_word;
    int request;
    int apply_id;
    int status_ids [$];
    string what;
    config_word = step_config[step];
    what = $sformatf("core reset %0d ps after APPLY, step %0d", step_arg[step] * 10 + $rtoi(reset_offset * 1000), step);
    idle_until(step_cycle[step] - 70);
    write_shadows(config_word);
    check_shadows(what);
    wait_until(step_cycle[step], step);
    request_transfer(step, 16, request, apply_id, status_ids);
    expect_okay(apply_id, what);
    monitor_load(request, config_word);
    watch_core_reset(what, status_ids);
    check_shadows(what);
    clear_status(32'h0000_0004, what);
  endtask

  task automatic step_core_reset(input int step);
    int id;
    int status_ids [$];
    string what;
    what = $sformatf("core reset of step %0d", step);
    idle_until(step_cycle[step]);
    status_ids.delete();
    if (step_arg2[step] > 0) begin
      push(fabric_reset_entry(step_arg2[step]), id);
      reset_shadows();
      fabric_reset_seen = 1;
    end
    push_read(STATUS, id);
    status_ids.push_back(id);
    wait_for(id);
    watch_core_reset(what, status_ids);
    check_shadows(what);
    clear_status(32'h0000_0004, what);
  endtask

  task automatic step_fabric_reset(input int step);
    int id;
    int request;
    int apply_id;
    int status_ids [$];
    string what;
    what = $sformatf("fabric reset of step %0d", step);
    idle_until(step_cycle[step]);
    push(fabric_reset_entry(step_arg[step]), id);
    reset_shadows();
    case (step_arg2[step])
      0: begin
        push_read(STATUS, id);
        wait_for(id);
        expect_okay(id, what);
        if (result_data[id % SLOTS] !== 32'h0)
          fail($sformatf("%s: first STATUS read after the reset is %h, expected 0", what, result_data[id % SLOTS]));
      end
      1: begin
        request_transfer(step, 10, request, apply_id, status_ids);
        check_transfer_reads(apply_id, status_ids, 0, 0, what);
      end
      default: expect_read(ID, ID_VALUE, what);
    endcase
    check_reset_values(what);
    fabric_reset_seen = 1;
    if (step_arg2[step] == 1) monitor_load(request, step_config[step]);
  endtask

  task automatic check_in_reset(input string what);
    logic [31:0] status;
    read_word(STATUS, status);
    check_status_bits(status, what);
    if (!status[CORE_IN_RESET] || !status[CORE_RESET_SEEN] || status[BUSY])
      fail($sformatf("%s: STATUS %h while the core is held in reset", what, status));
    check_shadows(what);
    write_word(CONTROL, 1);
    read_word(STATUS, status);
    if (!status[REFUSED] || status[BUSY]) fail($sformatf("%s: APPLY in reset not refused (STATUS %h)", what, status));
    write_word(STATUS, 32'hFFFF_FFF9);
    read_word(STATUS, status);
    if (!status[REFUSED]) fail($sformatf("%s: REFUSED cleared by a write of 0 to it", what));
    write_word(STATUS, 32'h0000_0006);
    read_word(STATUS, status);
    if (status[REFUSED] || !status[CORE_RESET_SEEN])
      fail($sformatf("%s: STATUS %h after W1C in reset, expected REFUSED clear and CORE_RESET_SEEN kept", what, status));
  endtask

  task automatic step_core_reset_apply(input int step);
    logic [76:0] config_word;
    logic [31:0] status;
    logic [31:0] earlier_status;
    logic [31:0] later_status;
    int apply_id;
    int ids [3];
    int attempts;
    int refusals_in_reset;
    bit accepted;
    string what;
    config_word = step_config[step];
    what = $sformatf("APPLY around core reset, step %0d", step);
    idle_until(step_cycle[step] - 30);
    write_shadows(config_word);
    check_shadows(what);
    if (step_arg[step] >= 60) begin
      idle_until(step_cycle[step] + 14);
      check_in_reset(what);
    end

    // from just before the release on, APPLY until one is taken
    wait_until(step_cycle[step] + step_arg[step] - 4, step);
    attempts = 0;
    refusals_in_reset = 0;
    accepted = 0;
    while (!accepted) begin
      push_read(STATUS, ids[0]);
      push(transfer(CONTROL, 1, 32'h1), apply_id);
      push_read(STATUS, ids[1]);
      push_read(STATUS, ids[2]);
      wait_for(ids[2]);
      earlier_status = result_data[ids[0] % SLOTS];
      later_status = result_data[ids[2] % SLOTS];
      expect_okay(apply_id, what);
      if (later_status[REFUSED] == later_status[BUSY])
        fail($sformatf("%s: APPLY not exactly one of taken and refused (STATUS %h then %h)", what, earlier_status, later_status));
      if (later_status[CORE_IN_RESET] && !later_status[REFUSED]) fail($sformatf("%s: APPLY taken while CORE_IN_RESET (STATUS %h)", what, later_status));
      if (!earlier_status[CORE_IN_RESET] && (later_status[REFUSED] || !later_status[BUSY]))
        fail($sformatf("%s: APPLY refused after CORE_IN_RESET cleared (STATUS %h then %h)", what, earlier_status, later_status));
      accepted = later_status[BUSY] && !later_status[REFUSED];
      if (!accepted) begin
        if (earlier_status[CORE_IN_RESET]) refusals_in_reset++;
        write_word(STATUS, 32'h0000_0002);
      end
      attempts++;
      if (attempts > 20) fail($sformatf("%s: no APPLY taken after the core reset", what));
    end
    if (refusals_in_reset == 0) fail($sformatf("%s: no APPLY was made while CORE_IN_RESET still read 1", what));
    request_edge[step] = result_edges[apply_id % SLOTS];
    if (request_edge[step] + 3 > step_cycle[step] + step_arg[step] + step_arg2[step])
      fail($sformatf("bench: APPLY after the core reset taken at edge %0d, later than the plan allows", request_edge[step]));
    monitor_load(request_edge[step], config_word);
    repeat (8) @(posedge hclk);
    read_word(STATUS, status);
    if (status[BUSY] || !status[CORE_RESET_SEEN] || status[CORE_IN_RESET])
      fail($sformatf("%s: STATUS %h after the transfer", what, status));
    check_shadows(what);
    clear_status(32'h0000_0004, what);
  endtask

  task automatic step_result_reads(input int step);
    logic [31:0] status;
    int low_id;
    int high_id;
    longint value;
    bit found;
    int now;
    idle_until(step_cycle[step]);
    while (edge_count < step_cycle[step] + step_arg[step]) begin
      push_read(RESULT_LO, low_id);
      push_read(RESULT_HI, high_id);
      wait_for(high_id);
      expect_okay(low_id, "RESULT_LO read");
      expect_okay(high_id, "RESULT_HI read");
      value = {result_data[high_id % SLOTS][20:0], result_data[low_id % SLOTS]};
      now = result_edges[low_id % SLOTS];
      found = 0;
      foreach (epoch_grid[index])
        for (int start = epoch_grid[index] - 2 * monitor_window; start + monitor_window - 1 < now; start += monitor_window)
          if (window_sum(start, monitor_window) == value) found = 1;
      if (!found) fail($sformatf("RESULT_LO and RESULT_HI give %0d, which is no window on the running grid", value));
      raw_pairs_checked++;
    end
    results_missable = 1;

    // with RESULT_LO the last access, the bus stays idle while later results arrive
    push_read(RESULT_LO, low_id);
    wait_for(low_id);
    idle_address = RESULT_LO;
    repeat (4 * monitor_window * 2 / 5 + 4) @(posedge hclk);
    idle_address = -1;
    read_word(STATUS, status);
    if (!status[RESULT_NEW]) fail("RESULT_NEW not set by results arriving after a read of RESULT_LO and IDLE transfers to it");
  endtask

  task automatic step_window_low(input int step);
    logic [31:0] values [8];
    values = '{32'h0, 32'h1, 32'hF, 32'h10, 32'h11, 32'hFFFF, 32'h1_0005, 32'h5};
    idle_until(step_cycle[step]);
    foreach (values[index]) begin
      write_word(MONITOR_WINDOW, values[index]);
      expect_read(MONITOR_WINDOW, {16'h0, shadow_window}, "MONITOR_WINDOW below 16");
    end
  endtask

  // hclk stops, so windows end while a result is held, and the next result counts them in OVERRUNS
  task automatic step_fabric_clock_pause(input int step);
    int target;
    idle_until(step_cycle[step]);
    if (!monitor_on || epoch_fresh) fail("bench: hclk pause needs a running monitor");
    pause_edge = edge_count;
    pause_check = 1;
    overruns_allowed = 1;
    target = results_checked + 3;
    hclk_pause = step_arg[step] * 10.0;
    @(posedge hclk);
    bus_polling = 1;
    for (int cycles = 0; results_checked < target; cycles++) begin
      @(posedge hclk);
      process_polls();
      if (cycles > 400) fail("no monitor results after hclk resumed");
    end
    stop_polling();
    overruns_allowed = 0;
  endtask

  // every register and the bus responses
  task automatic step_registers(input int step);
    logic [31:0] status;
    logic [31:0] data;
    logic [11:0] unmapped [10];
    logic [11:0] targets [10];
    int id;
    int first_id;
    int ids [$];
    int apply_id;
    int status_ids [$];
    transfer_t entry;
    logic [76:0] config_word;
    idle_until(step_cycle[step]);

    check_reset_values("reset values");
    expect_read(STATUS, 0, "reset values");

    write_word(STAGE_ENABLE, 32'hFFFF_FFFF);
    expect_read(STAGE_ENABLE, 32'h0000_0FFF, "STAGE_ENABLE reserved bits");
    write_word(STAGE_ENABLE, 32'h0000_05A5);
    write_word(STAGE_SHIFT_LO, 32'hDEAD_BEEF);
    write_word(STAGE_SHIFT_HI, 32'hFFFF_FFFF);
    write_word(MONITOR_CONTROL, 32'hFFFF_FFFF);
    write_word(MONITOR_WINDOW, 32'hFFFF_FFFF);
    check_shadows("read-back of all ones");
    expect_read(STAGE_SHIFT_HI, 32'h0000_FFFF, "STAGE_SHIFT_HI reserved bits");
    expect_read(MONITOR_CONTROL, 32'h0000_0001, "MONITOR_CONTROL reserved bits");
    write_word(STAGE_SHIFT_LO, 32'h1234_5678);
    write_word(STAGE_SHIFT_HI, 32'h0000_C0DE);
    write_word(MONITOR_CONTROL, 32'hFFFF_FFFE);
    write_word(MONITOR_WINDOW, 32'h0001_0005);
    check_shadows("read-back");
    expect_read(MONITOR_WINDOW, 32'h0000_0010, "MONITOR_WINDOW below 16");

    // writes to read-only registers and fields, each with STATUS read right behind to see any transfer start
    targets = '{ID, RESULT_LO, RESULT_HI, STATUS, STAGE_ENABLE, STAGE_SHIFT_LO, STAGE_SHIFT_HI, MONITOR_CONTROL,
                MONITOR_WINDOW, CONTROL};
    for (int index = 0; index < 10; index++) begin
      push_write(targets[index], index == 9 ? 32'hFFFF_FFFE : 32'hFFFF_FFFF, first_id);
      push_read(STATUS, id);
      push_read(STATUS, id);
      wait_for(id);
      expect_okay(first_id, "write of all ones");
      if (result_data[id % SLOTS] !== 32'h0 || result_data[(id - 1) % SLOTS] !== 32'h0)
        fail($sformatf("write of all ones to %h: STATUS %h", targets[index], result_data[id % SLOTS]));
    end
    write_word(STAGE_SHIFT_LO, 32'h1234_5678);
    write_word(STAGE_SHIFT_HI, 32'h0000_C0DE);
    write_word(MONITOR_CONTROL, 32'hFFFF_FFFE);
    write_word(MONITOR_WINDOW, 32'h0001_0005);
    expect_read(ID, ID_VALUE, "ID after a write");
    expect_read(RESULT_LO, 0, "RESULT_LO after a write");
    expect_read(RESULT_HI, 0, "RESULT_HI after a write");
    expect_read(CONTROL, 0, "CONTROL after a write without APPLY");
    expect_read(STATUS, 0, "STATUS after writes to read-only fields");
    check_shadows("read-only writes");

    // back-to-back and burst transfers
    push_write(STAGE_ENABLE, 32'h0000_03C3, id);
    push_read(STAGE_ENABLE, id);
    wait_for(id);
    expect_okay(id, "read right behind a write");
    if (result_data[id % SLOTS] !== 32'h0000_03C3) fail("read right behind a write returns the old value");
    entry = transfer(STAGE_SHIFT_LO, 1, 32'h0F1E_2D3C);
    push(entry, id);
    note_write(STAGE_SHIFT_LO, entry.data);
    entry = transfer(STAGE_SHIFT_HI, 1, 32'h0000_4B5A);
    entry.trans = SEQ;
    push(entry, id);
    note_write(STAGE_SHIFT_HI, entry.data);
    entry = transfer(MONITOR_CONTROL, 1, 32'h1);
    entry.trans = SEQ;
    push(entry, id);
    note_write(MONITOR_CONTROL, entry.data);
    entry = transfer(MONITOR_WINDOW, 1, 32'h0000_0123);
    entry.trans = SEQ;
    push(entry, id);
    note_write(MONITOR_WINDOW, entry.data);
    entry = transfer(STAGE_ENABLE, 0, 0);
    entry.trans = SEQ;
    push(entry, id);
    wait_for(id);
    if (result_data[id % SLOTS] !== 32'h0000_03C3) fail("SEQ read returns another value");
    check_shadows("burst of writes");

    // transfers that must have no effect
    entry = transfer(STAGE_ENABLE, 1, 32'h0000_0111);
    entry.trans = IDLE;
    push(entry, id);
    entry.trans = BUSY_TRANSFER;
    push(entry, id);
    entry.trans = NONSEQ;
    entry.sel = 0;
    push(entry, id);
    entry = transfer(CONTROL, 1, 32'h1);
    entry.sel = 0;
    push(entry, id);
    entry.trans = IDLE;
    entry.sel = 1;
    push(entry, id);
    wait_for(id);
    check_shadows("IDLE, BUSY and unselected writes");
    expect_read(STATUS, 0, "IDLE, BUSY and unselected APPLY");

    // another subordinate holds hready low while this one is addressed
    entry = transfer(12'h800, 1, 32'h0);
    entry.kind = OTHER_SUBORDINATE;
    entry.sel = 0;
    entry.cycles = 3;
    push(entry, id);
    push_write(STAGE_ENABLE, 32'h0000_00F0, id);
    push_read(STAGE_ENABLE, id);
    wait_for(id);
    if (result_data[id % SLOTS] !== 32'h0000_00F0) fail("write behind a waited transfer of another subordinate is lost");
    entry = transfer(12'h900, 0, 32'h0);
    entry.kind = OTHER_SUBORDINATE;
    entry.sel = 0;
    entry.cycles = 2;
    push(entry, id);
    push_read(ID, id);
    wait_for(id);
    if (result_data[id % SLOTS] !== ID_VALUE) fail("read behind a waited transfer of another subordinate is wrong");

    // ERROR responses
    for (int size = 0; size < 8; size++)
      if (size != WORD) begin
        expect_error(STAGE_ENABLE, 1, size, NONSEQ);
        expect_error(STAGE_ENABLE, 0, size, NONSEQ);
        expect_error(CONTROL, 1, size, NONSEQ);
      end
    for (int offset = 1; offset < 4; offset++) begin
      expect_error(STAGE_ENABLE + offset, 1, WORD, NONSEQ);
      expect_error(STAGE_SHIFT_LO + offset, 0, WORD, NONSEQ);
      expect_error(CONTROL + offset, 1, WORD, NONSEQ);
    end
    unmapped = '{12'h00C, 12'h024, 12'h028, 12'h02C, 12'h038, 12'h03C, 12'h040, 12'h110, 12'h810, 12'hFFC};
    foreach (unmapped[index]) begin
      expect_error(unmapped[index], 1, WORD, NONSEQ);
      expect_error(unmapped[index], 0, WORD, SEQ);
    end
    check_shadows("after ERROR writes");
    expect_read(STATUS, 0, "after ERROR writes to CONTROL");
    entry = transfer(12'h024, 1, 32'h0);
    push(entry, first_id);
    push_read(STAGE_SHIFT_LO, id);
    wait_for(id);
    if (!result_error[first_id % SLOTS]) fail("unmapped write in a pipeline: OKAY, expected ERROR");
    expect_okay(id, "read behind an ERROR");
    if (result_data[id % SLOTS] !== shadow_shift_lo) fail("read behind an ERROR returns another value");

    // fabric reset at the end of the first ERROR cycle, and in the data phase of a write
    push(transfer(12'h024, 1, 32'h0), first_id);
    push(fabric_reset_entry(4), id);
    push_read(STATUS, id);
    wait_for(id);
    if (result_data[id % SLOTS] !== 32'h0) fail("STATUS after a fabric reset in an ERROR response is not 0");
    reset_shadows();
    check_shadows("fabric reset in an ERROR response");
    push_write(STAGE_ENABLE, 32'h0000_0555, first_id);
    push(fabric_reset_entry(4), id);
    push_read(STAGE_ENABLE, id);
    wait_for(id);
    reset_shadows();
    if (result_data[id % SLOTS] !== 32'h0) fail("write in its data phase at a fabric reset took effect");
    check_shadows("fabric reset in a write");

    // APPLY, BUSY, REFUSED and write-one-to-clear
    config_word = {12'hA5A, 16'h1234, 32'h5678_9ABC, 1'b1, 16'd16};
    write_shadows(config_word);
    push(transfer(CONTROL, 1, 32'h1), apply_id);
    push(transfer(CONTROL, 1, 32'h1), id);
    status_ids.delete();
    for (int index = 0; index < 10; index++) begin
      push_read(STATUS, id);
      status_ids.push_back(id);
    end
    wait_for(id);
    check_transfer_reads(apply_id, status_ids, 1, 0, "second APPLY while BUSY");
    monitor_load(result_edges[apply_id % SLOTS], config_word);
    write_word(STATUS, 32'hFFFF_FFF9);
    read_word(STATUS, status);
    if (!status[REFUSED]) fail("REFUSED cleared by a write of 0 to it");
    clear_status(32'h0000_0002, "REFUSED clear");

    // a result arrives every 16 cycles: RESULT_NEW, and its clear by a read of RESULT_LO
    status = 0;
    for (int polls = 0; polls < 40 && !status[RESULT_NEW]; polls++) read_word(STATUS, status);
    if (!status[RESULT_NEW]) fail("no monitor result within 40 STATUS reads at WINDOW 16");
    push_read(RESULT_LO, first_id);
    push_read(STATUS, id);
    push_read(RESULT_HI, id);
    wait_for(id);
    if (result_data[(id - 1) % SLOTS][RESULT_NEW]) fail("RESULT_NEW still set right after a read of RESULT_LO");
    if ({result_data[id % SLOTS], result_data[first_id % SLOTS]} !== 64'h0) fail("monitor result without traffic is not 0");
    apply({config_word[76:17], 1'b0, 16'd16}, "monitor off");
    repeat (20) @(posedge hclk);
    read_word(RESULT_LO, data);
    last_poll_edge = edge_count;

    // core reset seen from the fabric, and W1C of CORE_RESET_SEEN while it is still in reset
    fork
      core_reset_pulse(-1, 0.3, 40.0);
    join_none
    status = 0;
    for (int polls = 0; polls < 20 && !status[CORE_IN_RESET]; polls++) read_word(STATUS, status);
    if (!status[CORE_IN_RESET] || !status[CORE_RESET_SEEN]) fail($sformatf("core reset not seen in STATUS (%h)", status));
    write_word(STATUS, 32'h0000_0004);
    read_word(STATUS, status);
    if (status[CORE_IN_RESET] && !status[CORE_RESET_SEEN]) fail("CORE_RESET_SEEN cleared while the core is in reset");
    write_word(CONTROL, 32'h1);
    read_word(STATUS, status);
    if (!status[REFUSED] || status[BUSY]) fail($sformatf("APPLY in core reset not refused (STATUS %h)", status));
    for (int polls = 0; polls < 40 && status[CORE_IN_RESET]; polls++) read_word(STATUS, status);
    if (status[CORE_IN_RESET]) fail("CORE_IN_RESET does not clear after the core reset");
    if (!status[CORE_RESET_SEEN]) fail("CORE_RESET_SEEN cleared by itself");
    clear_status(32'h0000_0006, "after the core reset");
    expect_read(STATUS, 0, "after the core reset");
    check_shadows("after the core reset");

    // accesses in the first cycle after a fabric reset
    push(fabric_reset_entry(4), id);
    push_read(ID, first_id);
    wait_for(first_id);
    expect_okay(first_id, "first access after fabric reset");
    if (result_data[first_id % SLOTS] !== ID_VALUE) fail("first read after fabric reset returns another ID");
    reset_shadows();
    check_reset_values("fabric reset");
    push(fabric_reset_entry(7), id);
    push_write(STAGE_ENABLE, 32'h0000_0ABC, first_id);
    push_read(STATUS, id);
    wait_for(id);
    expect_okay(first_id, "first write after fabric reset");
    if (result_data[id % SLOTS] !== 32'h0) fail($sformatf("STATUS %h after a fabric reset", result_data[id % SLOTS]));
    check_shadows("first write after fabric reset");
    push(fabric_reset_entry(4), id);
    push_read(STATUS, first_id);
    wait_for(first_id);
    if (result_data[first_id % SLOTS] !== 32'h0) fail("first STATUS read after a fabric reset is not 0");
    reset_shadows();
    check_reset_values("fabric reset");
    fabric_reset_seen = 1;
  endtask

  // control, one bus access at a time

  task automatic control();
    int id;
    started = 0;
    push_read(ID, id);
    wait_for(id);
    started = 1;
    expect_okay(id, "first access after the power-up fabric reset");
    if (result_data[id % SLOTS] !== ID_VALUE)
      fail($sformatf("first read after power-up returns %h, not the ID", result_data[id % SLOTS]));
    repeat (4) @(posedge hclk);
    expect_read(STATUS, 0, "STATUS after power-up");
    last_poll_edge = edge_count;
    for (int step = 0; step < step_total; step++) begin
      current_step = step;
      case (step_kind[step])
        APPLY: step_apply(step);
        APPLY_BUSY: step_apply_busy(step);
        APPLY_FABRIC_RESET: step_apply_fabric_reset(step);
        APPLY_CORE_RESET: step_apply_core_reset(step);
        CORE_RESET: step_core_reset(step);
        FABRIC_RESET: step_fabric_reset(step);
        CORE_RESET_APPLY: step_core_reset_apply(step);
        REGISTERS: step_registers(step);
        RESULT_READS: step_result_reads(step);
        WINDOW_LOW: step_window_low(step);
        FABRIC_CLOCK_PAUSE: step_fabric_clock_pause(step);
        FINISH: finish(step);
        default: fail($sformatf("bench: unknown step kind %0d", step_kind[step]));
      endcase
    end
  endtask

  task automatic finish(input int step);
    real samples_per_cycle;
    idle_until(step_cycle[step] > edge_count + 40 ? step_cycle[step] : edge_count + 40);
    while (edge_count < base_length + 2 && edge_count < step_cycle[step] + 2) @(posedge hclk);
    if (next_event != event_total) fail($sformatf("only %0d of %0d events resolved", next_event, event_total));
    if (rst_n !== 1'b1) fail("core reset still asserted at the end");
    $display("checked %0d output cycles, %0d pass-through words, %0d monitor results, %0d raw result reads, %0d events",
             outputs_checked, words_checked, results_checked, raw_pairs_checked, event_total);
    if (results_checked > 0)
      for (int delta = 0; delta < 16; delta++)
        if (delta_possible[delta]) $display("monitor windows may start at output edge request + %0d", delta);
    if (sustain_high > 0) begin
      samples_per_cycle = real'(LANES) * valid_outputs / (sustain_high - sustain_low + 1);
      $display("FIGURE samples_per_cycle %0.2f", samples_per_cycle);
      $display("FIGURE lane_rate_pct %0.1f", 100.0 * valid_outputs / (sustain_high - sustain_low + 1));
      $display("FIGURE latency_cycles %0d", worst_latency);
      if (samples_per_cycle < LANES) fail($sformatf("fewer than %0d samples per cycle in the sustained block", LANES));
      if (worst_latency != LATENCY + 1) fail($sformatf("latency %0d cycles, expected %0d", worst_latency, LATENCY + 1));
      if (results_checked == 0) fail("no monitor result in the workload");
    end
    scan_probe();
    $display("BENCH PASS");
    $finish;
  endtask

  // scan probe

  // shift random bits in one clock's domain and look for a chain that returns them at scan_out a
  // fixed number of cycles later, inverted or not. A chain longer than PROBE_LONGEST is not found.
  task automatic probe_domain(input bit fabric, output int found_chain, output int found_length,
                              output bit nonzero);
    logic [15:0] sent [PROBE_CYCLES];
    logic [15:0] seen [PROBE_CYCLES];
    bit inverted;
    bit same;
    found_chain = -1;
    found_length = 0;
    nonzero = 0;
    for (int cycle = 0; cycle < PROBE_CYCLES; cycle++) begin
      if (fabric) @(negedge hclk);
      else @(negedge clk);
      seen[cycle] = scan_out;
      if (scan_out !== 16'h0) nonzero = 1;
      sent[cycle] = 16'($random(scan_seed));
      scan_in = sent[cycle];
    end
    for (int chain = 0; chain < 16 && found_chain < 0; chain++)
      for (int length = 1; length <= PROBE_LONGEST && found_chain < 0; length++) begin
        inverted = seen[length][chain] ^ sent[0][chain];
        same = 1;
        for (int cycle = length; cycle < PROBE_CYCLES && same; cycle++)
          same = (seen[cycle][chain] ^ inverted) == sent[cycle - length][chain];
        if (same) begin
          found_chain = chain;
          found_length = length;
        end
      end
  endtask

  // the RTL and the synthesized netlist tie scan_out to 0, and the layout drives it from the
  // chains. A run therefore ends with scan_en high, shifting in each domain. Where a chain
  // shows, scan_out is left to the chains, otherwise it must have been 0 after every clk edge
  // and while shifting. The functional checks stop first, because every flop of a stitched
  // netlist shifts and every clock gate opens.
  task automatic scan_probe();
    int chain;
    int length;
    bit core_nonzero;
    bit fabric_nonzero;
    probing = 1;
    @(negedge clk);
    $display("FIGURE scan_probe_ns %0.3f", $realtime);
    scan_en = 1;
    // the clock gates' latches take the test enable while their clocks are low
    repeat (4) @(negedge hclk);
    probe_domain(0, chain, length, core_nonzero);
    fabric_nonzero = 0;
    if (chain >= 0) $display("scan chain %0d on clk returns its input after %0d shift cycles", chain, length);
    else begin
      probe_domain(1, chain, length, fabric_nonzero);
      if (chain >= 0) $display("scan chain %0d on hclk returns its input after %0d shift cycles", chain, length);
    end
    scan_en = 0;
    if (chain < 0) begin
      if (scan_out_edge >= 0)
        fail($sformatf("scan_out is %h, not 0, after clk edge %0d, and no scan chain shifts", scan_out_first, scan_out_edge));
      if (core_nonzero || fabric_nonzero) fail("scan_out is not 0 while shifting, and no scan chain returns its input");
      $display("no scan chain found, scan_out was 0 after every clk edge and while shifting");
    end
  endtask

`ifdef FRE_TB_PROBE
  // fabric reset skew

  // the fabric reset synchroniser's first flop is held at 0 for the clk edge that would take the
  // raised fabric_reset, as a metastable sample that resolves to the old value would. The request
  // and the result acknowledge then reach clk a cycle ahead of the fabric reset, unless the
  // register block holds them until the core has seen it.
  localparam int SKEW_WINDOW = 64;
  // a window's sum is held 7 clk edges after the edge that shows its last output
  localparam int SKEW_RESULT_DELAY = 7;
  localparam logic [76:0] SKEW_MONITOR = {12'h000, 16'h0000, 32'h0000_0000, 1'b1, 16'd64};
  localparam logic [76:0] SKEW_KEPT = {12'hA5A, 16'h1234, 32'h5678_9ABC, 1'b0, 16'd64};
  localparam logic [76:0] SKEW_LATE = {12'h5A5, 16'hEDCB, 32'hA987_6543, 1'b0, 16'd64};

  // core side after each clk edge, loads and takes by the edge that makes them
  bit skew_load [EDGE_SIZE];
  bit skew_take [EDGE_SIZE];
  bit skew_seen [EDGE_SIZE];
  bit skew_clear [EDGE_SIZE];
  bit skew_held [EDGE_SIZE];
  bit skew_request [EDGE_SIZE];
  bit skew_acknowledge [EDGE_SIZE];
  logic [15:0] skew_count [EDGE_SIZE];
  logic [52:0] skew_hold [EDGE_SIZE];
  logic [76:0] skew_working [EDGE_SIZE];

  // fabric side, sampled in the middle of each hclk cycle
  bit skew_fabric_hresetn;
  bit skew_fabric_apply;
  bit skew_fabric_request;
  bit skew_fabric_acknowledge;
  int skew_captures;

  // the run under way
  string skew_run;
  int skew_rise;
  bit skew_rise_hresetn;
  bit skew_rise_apply;
  bit skew_rise_request;
  bit skew_rise_acknowledge;
  int skew_rise_captures;
  int skew_last_edge;
  int skew_clear_off;
  int skew_checks;
  string skew_failed [$];

  task automatic skew_plan();
    for (int index = 0; index < STIMULUS_SIZE; index++) stimulus[index] = {1'b1, random_samples()};
    stimulus_length = STIMULUS_SIZE;
    base_length = 0;
    end_cycle = 12000;
    step_total = 0;
    event_total = 0;
    candidate_total = 0;
    sustain_low = 0;
    sustain_high = 0;
    background = 0;
    skew_checks = 0;
    skew_captures = 0;
  endtask

  function automatic int skew_step(input int kind, input int cycle, input int arg, input int arg2,
                                   input logic [76:0] config_word);
    step_kind[step_total] = kind;
    step_cycle[step_total] = cycle;
    step_arg[step_total] = arg;
    step_arg2[step_total] = arg2;
    step_config[step_total] = config_word;
    request_edge[step_total] = -1;
    step_reset[step_total] = -1;
    current_step = step_total;
    step_total++;
    return current_step;
  endfunction

  task automatic skew_core_side();
    int now;
    forever begin
      @(negedge clk);
      if (probing) continue;
      now = edge_count;
      if (now + 1 >= EDGE_SIZE) fail("bench: the fabric reset skew test ran past its edge records");
      skew_load[now + 1] = dut.u_control_fanout.configuration_load;
      skew_take[now + 1] = dut.u_monitor.take;
      skew_seen[now] = dut.u_control_fanout.fabric_reset_seen;
      skew_clear[now] = dut.u_control_fanout.handshake_clear;
      skew_held[now] = dut.u_monitor.result_held;
      skew_request[now] = dut.u_control_fanout.request_synced;
      skew_acknowledge[now] = dut.u_control_fanout.acknowledge;
      skew_count[now] = dut.u_monitor.count;
      skew_hold[now] = dut.u_monitor.result_hold[52:0];
      skew_working[now] = {dut.u_control_fanout.working_enable, dut.u_control_fanout.working_shift,
                           dut.u_control_fanout.monitor_enable, dut.u_control_fanout.monitor_window};
      if (now >= 6) check_passthrough(now);
      if (now >= 1 && scan_out !== 16'h0 && scan_out_edge < 0) begin
        scan_out_edge = now;
        scan_out_first = scan_out;
      end
      record_term(now);
      drive(now + 1);
    end
  endtask

  task automatic skew_fabric_side();
    forever begin
      @(negedge hclk);
      #0.5;
      skew_fabric_hresetn = hresetn;
      skew_fabric_apply = dut.u_registers.apply;
      skew_fabric_request = dut.u_registers.request;
      skew_fabric_acknowledge = dut.u_registers.result_acknowledge;
      if (dut.u_registers.capture) skew_captures++;
    end
  endtask

  // waits for the next fabric reset and, with hold, keeps the synchroniser's first flop at 0
  // through the first clk edge after fabric_reset rises
  task automatic skew_reset_edge(input bit hold);
    real phase;
    @(posedge dut.u_registers.fabric_reset);
    skew_rise = edge_count;
    skew_rise_hresetn = skew_fabric_hresetn;
    skew_rise_apply = skew_fabric_apply;
    skew_rise_request = skew_fabric_request;
    skew_rise_acknowledge = skew_fabric_acknowledge;
    skew_rise_captures = skew_captures;
    phase = $realtime / clk_period - 0.5;
    phase = phase - $floor(phase);
    if (phase < 0.05 || phase > 0.95) fail("bench: hclk edges meet clk edges at this hclk_phase_ps");
    if (hold) force dut.u_control_fanout.u_fabric_reset_sync.first = 1'b0;
    @(posedge clk);
    @(negedge clk);
    if (hold) release dut.u_control_fanout.u_fabric_reset_sync.first;
  endtask

  task automatic skew_check(input bit passed, input string what);
    skew_checks++;
    if (passed) $display("  ok      %s", what);
    else begin
      $display("  FAILED  %s", what);
      skew_failed.push_back({skew_run, ": ", what});
    end
  endtask

  // two windows past the end of the core's clear, then the checks every run shares
  task automatic skew_settle(input bit hold, input logic [76:0] working);
    int seen_edge;
    int request_edge;
    int clear_on;
    int load_edge;
    int changed_edge;
    int target;
    if (skew_rise < 0) fail($sformatf("%s: no rise of u_registers.fabric_reset seen", skew_run));
    while (hresetn !== 1'b1 || edge_count < skew_rise + 8 || dut.u_control_fanout.handshake_clear) @(posedge hclk);
    target = edge_count + 2 * SKEW_WINDOW + 16;
    while (edge_count < target) @(posedge hclk);
    skew_last_edge = edge_count - 2;

    seen_edge = -1;
    request_edge = -1;
    clear_on = -1;
    skew_clear_off = -1;
    for (int edge_number = skew_rise + 1; edge_number <= skew_last_edge; edge_number++) begin
      if (seen_edge < 0 && skew_seen[edge_number]) seen_edge = edge_number;
      if (request_edge < 0 && !skew_request[edge_number]) request_edge = edge_number;
      if (clear_on < 0 && skew_clear[edge_number]) clear_on = edge_number;
      if (clear_on >= 0 && skew_clear_off < 0 && !skew_clear[edge_number]) skew_clear_off = edge_number;
    end
    $display("%s: fabric_reset rises after clk edge %0d, fabric_reset_seen rises at edge %0d, request_synced falls at edge %0d",
             skew_run, skew_rise, seen_edge, request_edge);
    if (skew_seen[skew_rise] || seen_edge != skew_rise + (hold ? 3 : 2))
      fail($sformatf("%s: fabric_reset_seen rises %0d clk edges after fabric_reset, expected %0d%s", skew_run,
                     seen_edge - skew_rise, hold ? 3 : 2, hold ? ", so the hold on u_fabric_reset_sync.first did not take" : ""));
    if (!skew_rise_request || !skew_acknowledge[skew_rise])
      fail($sformatf("%s: request %0d and acknowledge %0d before the fabric reset, expected both 1",
                     skew_run, skew_rise_request, skew_acknowledge[skew_rise]));
    if (skew_clear_off < 0) fail($sformatf("%s: the core's handshake clear does not end", skew_run));

    load_edge = -1;
    for (int edge_number = skew_last_edge; edge_number > skew_rise; edge_number--)
      if (skew_load[edge_number]) load_edge = edge_number;
    skew_check(load_edge < 0, load_edge < 0 ? "no configuration load" :
               $sformatf("no configuration load: load at edge %0d, window count %0d", load_edge, skew_count[load_edge - 1]));

    changed_edge = -1;
    for (int edge_number = skew_last_edge; edge_number >= skew_rise; edge_number--)
      if (skew_working[edge_number] !== working) changed_edge = edge_number;
    skew_check(changed_edge < 0, changed_edge < 0 ? $sformatf("working copies kept at %h", working) :
               $sformatf("working copies kept at %h: %h from edge %0d", working, skew_working[changed_edge], changed_edge));
  endtask

  // the results go on at the 64-cycle grid of the last one before the reset, except where the
  // core's clear stands; returns the first grid edge after the clear
  task automatic skew_check_grid(output int next_grid);
    int last_take;
    int next_take;
    int stray;
    last_take = -1;
    for (int edge_number = skew_rise; edge_number > skew_rise - 2 * SKEW_WINDOW && last_take < 0; edge_number--)
      if (skew_take[edge_number]) last_take = edge_number;
    if (last_take < 0) fail($sformatf("%s: no monitor result taken in the two windows before the fabric reset", skew_run));
    if (skew_hold[last_take] != window_sum(last_take - SKEW_RESULT_DELAY - SKEW_WINDOW + 1, SKEW_WINDOW))
      fail($sformatf("%s: the result taken at edge %0d is not the sum of the %0d outputs up to edge %0d",
                     skew_run, last_take, SKEW_WINDOW, last_take - SKEW_RESULT_DELAY));
    next_grid = last_take;
    while (next_grid <= skew_clear_off) next_grid += SKEW_WINDOW;
    if (next_grid + SKEW_WINDOW > skew_last_edge) fail($sformatf("%s: the run ends before the grid edge %0d", skew_run, next_grid));
    next_take = -1;
    stray = -1;
    for (int edge_number = skew_last_edge; edge_number > last_take; edge_number--) begin
      if (skew_take[edge_number] && edge_number > skew_clear_off) next_take = edge_number;
      if (skew_take[edge_number] && (edge_number - last_take) % SKEW_WINDOW != 0) stray = edge_number;
      if (!skew_take[edge_number] && (edge_number - last_take) % SKEW_WINDOW == 0 && !skew_clear[edge_number - 1])
        stray = edge_number;
    end
    skew_check(next_take == next_grid && stray < 0,
               $sformatf("results on the grid of edge %0d: next result at edge %0d, grid edge %0d%s", last_take, next_take,
                         next_grid, stray < 0 ? "" : $sformatf(", first departure at edge %0d", stray)));
  endtask

  // shared start: the configuration loaded, so that request and acknowledge stand at 1, and
  // results polled on the bus for a while
  task automatic skew_start(input string name, input bit hold, input logic [76:0] config_word);
    logic [31:0] stale;
    if (hold) skew_run = {name, ", hold"};
    else skew_run = {name, ", no hold"};
    skew_rise = -1;
    apply(config_word, skew_run);
    // the last result taken before the load is read away unchecked, because after a load by
    // the fabric reset of the run before it lies off the bench's grid
    read_word(RESULT_LO, stale);
    idle_until(edge_count + 3 * SKEW_WINDOW);
  endtask

  // hresetn for 4 hclk cycles in the middle of a window, with the bus idle
  task automatic skew_grid(input bit hold);
    int last_take;
    int target;
    int step;
    int next_grid;
    logic [31:0] status;
    logic [31:0] low;
    logic [31:0] high;
    longint wanted;
    skew_start("grid", hold, SKEW_MONITOR);
    last_take = -1;
    for (int edge_number = edge_count; edge_number > 0 && last_take < 0; edge_number--)
      if (skew_take[edge_number]) last_take = edge_number;
    target = last_take + 20;
    while (target < edge_count + 16) target += SKEW_WINDOW;
    step = skew_step(FABRIC_RESET, target, 4, 0, 0);
    fork
      skew_reset_edge(hold);
    join_none
    step_fabric_reset(step);

    status = 0;
    for (int polls = 0; polls < 60 && !status[RESULT_NEW]; polls++) read_word(STATUS, status);
    if (!status[RESULT_NEW]) fail($sformatf("%s: no monitor result after the fabric reset", skew_run));
    read_word(RESULT_LO, low);
    read_word(RESULT_HI, high);
    if (skew_captures - skew_rise_captures != 1)
      fail($sformatf("%s: %0d results arrived before RESULT_LO was read", skew_run, skew_captures - skew_rise_captures));

    skew_settle(hold, SKEW_MONITOR);
    if (skew_count[skew_rise + 2] < 4 || skew_count[skew_rise + 2] > SKEW_WINDOW - 5)
      fail($sformatf("%s: the fabric reset comes at window count %0d, too close to a window's end", skew_run,
                     skew_count[skew_rise + 2]));
    skew_check_grid(next_grid);
    wanted = window_sum(next_grid - SKEW_RESULT_DELAY - SKEW_WINDOW + 1, SKEW_WINDOW);
    skew_check({high[20:0], low} == wanted,
               $sformatf("first result read after the reset is %0d, the window up to edge %0d sums to %0d",
                         {high[20:0], low}, next_grid - SKEW_RESULT_DELAY, wanted));
  endtask

  // APPLY in the data phase that ends at the edge that first samples hresetn low
  task automatic skew_late_apply(input bit hold);
    int step;
    logic [76:0] transfer;
    skew_start("late apply", hold, SKEW_KEPT);
    step = skew_step(APPLY_FABRIC_RESET, edge_count + 120, 0, 4, SKEW_LATE);
    fork
      skew_reset_edge(hold);
    join_none
    step_apply_fabric_reset(step);
    skew_settle(hold, SKEW_KEPT);
    if (!skew_rise_apply || skew_rise_hresetn)
      fail($sformatf("%s: the APPLY's data phase does not end at the edge that first samples hresetn low", skew_run));
    transfer = {dut.u_registers.transfer_enable, dut.u_registers.transfer_shift,
                dut.u_registers.transfer_monitor_enable, dut.u_registers.transfer_window};
    skew_check(transfer === SKEW_KEPT, $sformatf("transfer register kept at %h: %h", SKEW_KEPT, transfer));
  endtask

  // hresetn right after a result is taken, while the fabric side's acknowledge stands at 1, so
  // its clear is a toggle and the held result is not yet captured
  task automatic skew_held_result(input bit hold);
    int take_edge;
    int captures;
    int release_edge;
    int next_grid;
    int id;
    skew_start("held result", hold, SKEW_MONITOR);
    take_edge = -1;
    for (int cycles = 0; take_edge < 0; cycles++) begin
      @(negedge clk);
      if (dut.u_monitor.take && dut.u_registers.result_acknowledge) take_edge = edge_count + 1;
      if (cycles > 4 * SKEW_WINDOW) fail($sformatf("%s: no result taken with the acknowledge at 1", skew_run));
    end
    @(posedge clk);
    captures = skew_captures;
    fork
      skew_reset_edge(hold);
    join_none
    push(fabric_reset_entry(4), id);
    reset_shadows();
    push_read(STATUS, id);
    wait_for(id);
    expect_okay(id, skew_run);
    if (result_data[id % SLOTS] !== 32'h0)
      fail($sformatf("%s: first STATUS read after the reset is %h, expected 0", skew_run, result_data[id % SLOTS]));
    check_reset_values(skew_run);
    fabric_reset_seen = 1;

    skew_settle(hold, SKEW_MONITOR);
    if (!skew_rise_acknowledge || !skew_held[skew_rise] || skew_rise < take_edge)
      fail($sformatf("%s: no result held with the acknowledge at 1 when the fabric reset rose", skew_run));
    if (skew_rise_captures != captures) fail($sformatf("%s: the held result was captured", skew_run));
    release_edge = -1;
    for (int edge_number = skew_clear_off; edge_number > take_edge; edge_number--)
      if (skew_held[edge_number - 1] && !skew_held[edge_number]) release_edge = edge_number;
    skew_check(release_edge > 0 && skew_clear[release_edge - 1],
               $sformatf("held result released by the core's clear: released at edge %0d, clear from edge %0d",
                         release_edge, skew_rise + (hold ? 3 : 2)));
    skew_check_grid(next_grid);
  endtask

  task automatic skew_control();
    int id;
    started = 0;
    push_read(ID, id);
    wait_for(id);
    started = 1;
    expect_okay(id, "first access after the power-up fabric reset");
    if (result_data[id % SLOTS] !== ID_VALUE)
      fail($sformatf("first read after power-up returns %h, not the ID", result_data[id % SLOTS]));
    repeat (4) @(posedge hclk);
    expect_read(STATUS, 0, "STATUS after power-up");
    last_poll_edge = edge_count;

    for (int hold = 0; hold < 2; hold++) skew_grid(hold);
    for (int hold = 0; hold < 2; hold++) skew_late_apply(hold);
    for (int hold = 0; hold < 2; hold++) skew_held_result(hold);

    if (skew_failed.size() > 0) begin
      foreach (skew_failed[index]) $display("failed: %s", skew_failed[index]);
      fail($sformatf("%0d of %0d fabric reset skew checks failed", skew_failed.size(), skew_checks));
    end
    $display("fabric reset skew: %0d checks passed", skew_checks);
    finish(skew_step(FINISH, edge_count, 0, 0, 0));
  endtask
`endif

  initial begin
    setup();
`ifdef FRE_TB_PROBE
    if (test_name == "fabric_reset_skew")
      fork
        core_reset_pulse(-1, 0.0, 30.0 * clk_period);
        core_clock();
        fabric_clock();
        skew_core_side();
        skew_fabric_side();
        bus();
        skew_control();
        watchdog();
      join_none
    else
`endif
    fork
      core_reset_pulse(-1, 0.0, 30.0 * clk_period);
      core_clock();
      fabric_clock();
      core_side();
      bus();
      control();
      watchdog();
    join_none
  end

endmodule
