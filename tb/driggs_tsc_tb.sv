`timescale 1ns / 1ps

// Inputs that the procedures drive. The procedures reach them through a
// virtual interface, because the simulator does not re-evaluate logic after a
// class method writes a module variable directly.
interface driggs_tsc_tb_controls;
  logic        core_rst_n;
  logic        apb_rst_n;
  logic        psel;
  logic        penable;
  logic        pwrite;
  logic [13:0] paddr;
  logic [31:0] pwdata;
  logic        test_mode;
endinterface

module driggs_tsc_tb;

  // CONSTANTS

  localparam int LANES          = 8;
  localparam int LATENCY        = 15;
  localparam int DUMP_FRAMES    = 1024;
  localparam int NOTCH_LAG      = 8;
  localparam int APPLY_LAG      = 512;
  localparam int CAPTURE_WORDS  = 256;
  localparam int LOG_SLOTS      = 32;
  localparam int MAX_TAPS       = 4;
  localparam int MAX_FRAMES     = 32768;
  localparam int MAX_CFG        = 4096;
  localparam int MAX_APPLIES    = 64;
  localparam int MAX_DUMPS      = 32;
  localparam int RING           = 131072;
  localparam int MAX_PRINT      = 6;
  localparam int APB_TIMEOUT    = 4000;

  localparam logic [13:0] A_LOG_IQ        = 14'h0000;
  localparam logic [13:0] A_LOG_DELAY     = 14'h0400;
  localparam logic [13:0] A_ID            = 14'h0800;
  localparam logic [13:0] A_CTRL          = 14'h0804;
  localparam logic [13:0] A_CMD           = 14'h0808;
  localparam logic [13:0] A_STATUS        = 14'h080C;
  localparam logic [13:0] A_TUNE_W        = 14'h0810;
  localparam logic [13:0] A_LOOP_G        = 14'h0814;
  localparam logic [13:0] A_AMP_THRESH    = 14'h0818;
  localparam logic [13:0] A_LOG_PTR       = 14'h081C;
  localparam logic [13:0] A_TUNE_W_ACTIVE = 14'h0820;
  localparam logic [13:0] A_LOOP_G_ACTIVE = 14'h0824;
  localparam logic [13:0] A_DLY_SHADOW    = 14'h0840;
  localparam logic [13:0] A_DLY_ACTIVE    = 14'h0860;
  localparam logic [13:0] A_COEF          = 14'h1000;
  localparam logic [13:0] A_CAPTURE       = 14'h2000;

  localparam logic [31:0] ID_VALUE = 32'h5453_4301;

  localparam int CMD_APPLY   = 1;
  localparam int CMD_CAPTURE = 2;
  localparam int CMD_TUNE    = 4;

  localparam logic [23:0] W_HIGH = 24'h733333;  // 0.45 cycles per composite sample
  localparam logic [23:0] W_LOW  = 24'h6E147B;  // 0.43
  localparam logic [23:0] W_TABLE = 24'h000800;  // one table index per frame
  localparam int NOTCH_RESIDUE = 16;             // 1% of the tone

  typedef enum int {SRC_ZERO, SRC_RANDOM, SRC_CASE, SRC_TONE} source_t;
  typedef enum int {CHK_NONE, CHK_CASE, CHK_REFERENCE} check_t;

  // CLOCKS, RESETS AND PORTS

  real core_period = 7.5;
  real apb_period  = 19.987;  // within 1% of 20 ns, so the phase to core_clk walks
  real apb_phase   = 3.3;

  logic         core_clk = 1'b0;
  bit           core_clock_on = 1;  // a stopped core clock rests high
  logic         apb_clk = 1'b0;
  driggs_tsc_tb_controls controls ();
  wire          core_rst_n = controls.core_rst_n;
  wire          apb_rst_n = controls.apb_rst_n;
  logic [11:0]  adc [LANES];
  wire  [13:0]  cor [LANES];
  wire          cor_valid;
  logic [127:0] fbus_in;
  logic         fbus_in_valid;
  wire  [127:0] fbus_out;
  wire          fbus_out_valid;
  wire          apb_psel = controls.psel;
  wire          apb_penable = controls.penable;
  wire          apb_pwrite = controls.pwrite;
  wire  [13:0]  apb_paddr = controls.paddr;
  wire  [31:0]  apb_pwdata = controls.pwdata;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en;
  wire          test_mode = controls.test_mode;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;

  driggs_tsc dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .apb_clk        (apb_clk),
    .apb_rst_n      (apb_rst_n),
    .adc_lane0      (adc[0]),
    .adc_lane1      (adc[1]),
    .adc_lane2      (adc[2]),
    .adc_lane3      (adc[3]),
    .adc_lane4      (adc[4]),
    .adc_lane5      (adc[5]),
    .adc_lane6      (adc[6]),
    .adc_lane7      (adc[7]),
    .cor_lane0      (cor[0]),
    .cor_lane1      (cor[1]),
    .cor_lane2      (cor[2]),
    .cor_lane3      (cor[3]),
    .cor_lane4      (cor[4]),
    .cor_lane5      (cor[5]),
    .cor_lane6      (cor[6]),
    .cor_lane7      (cor[7]),
    .cor_valid      (cor_valid),
    .fbus_in        (fbus_in),
    .fbus_in_valid  (fbus_in_valid),
    .fbus_out       (fbus_out),
    .fbus_out_valid (fbus_out_valid),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ERROR REPORTING

  int errors = 0;
  int error_count [string];

  function automatic void fail(string key, string message);
    errors++;
    error_count[key]++;
    if (error_count[key] <= MAX_PRINT)
      $display("ERROR [%s] at %0.1f ns: %s", key, $realtime, message);
    else if (error_count[key] == MAX_PRINT + 1)
      $display("ERROR [%s] further errors of this kind are counted only", key);
  endfunction

  // NUMBER FORMATS

  function automatic longint sat(longint value, int bits);
    longint high;
    longint low;
    high = (longint'(1) <<< (bits - 1)) - 1;
    low = -(longint'(1) <<< (bits - 1));
    if (value > high)
      return high;
    if (value < low)
      return low;
    return value;
  endfunction

  function automatic longint wrap(longint value, int bits);
    longint masked;
    masked = value & ((longint'(1) <<< bits) - 1);
    if (masked >= (longint'(1) <<< (bits - 1)))
      masked -= longint'(1) <<< bits;
    return masked;
  endfunction

  function automatic int lane_raw(logic [95:0] row, int lane);
    return int'($signed(row[12 * lane +: 12]));
  endfunction

  // CASE DATA

  logic [95:0]  in_mem    [MAX_FRAMES];
  logic [115:0] out_mem   [MAX_FRAMES];
  logic [111:0] notch_mem [MAX_FRAMES];
  logic [151:0] cfg_mem   [MAX_CFG];
  logic [159:0] apply_mem [MAX_APPLIES];
  logic [63:0]  log_mem   [MAX_DUMPS * LANES];
  logic [31:0]  meta_mem  [8];
  logic [111:0] rtl_out   [MAX_FRAMES];

  int    taps = MAX_TAPS;  // FARROW_TAPS of the design, read at the start of a run
  string cases_folder = "tests/cases";
  string case_name;
  int    case_frames;
  int    case_dumps;
  int    case_cfgs;
  int    case_applies;

  int cfg_issue [MAX_CFG];
  int cfg_done  [MAX_CFG];
  int cfg_delay [MAX_CFG][LANES];

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 0;
    $fclose(handle);
    return 1;
  endfunction

  function automatic bit load_case(string name);
    string folder;
    folder = {cases_folder, "/", name, "/"};
    case_name = name;
    foreach (meta_mem[i])
      meta_mem[i] = '0;
    if (!file_exists({folder, "meta.hex"})) begin
      fail("case", $sformatf("case %s is missing (%smeta.hex)", name, folder));
      return 0;
    end
    $readmemh({folder, "meta.hex"}, meta_mem);
    case_frames = int'(meta_mem[0]);
    case_dumps = int'(meta_mem[1]);
    case_cfgs = int'(meta_mem[2]);
    case_applies = int'(meta_mem[3]);
    if (case_frames <= 0 || case_frames > MAX_FRAMES || case_dumps > MAX_DUMPS
        || case_cfgs > MAX_CFG || case_applies > MAX_APPLIES) begin
      fail("case", $sformatf("case %s has sizes beyond the testbench arrays", name));
      return 0;
    end
    if (int'(meta_mem[4]) != taps) begin
      fail("case", $sformatf("case %s was made for FARROW_TAPS %0d, the design has %0d", name, meta_mem[4], taps));
      return 0;
    end
    foreach (out_mem[i])
      out_mem[i] = '0;
    foreach (notch_mem[i])
      notch_mem[i] = '0;
    $readmemh({folder, "in.hex"}, in_mem, 0, case_frames - 1);
    $readmemh({folder, "out.hex"}, out_mem, 0, case_frames - 1);
    if (case_cfgs > 0)
      $readmemh({folder, "cfg.hex"}, cfg_mem, 0, case_cfgs - 1);
    if (case_applies > 0)
      $readmemh({folder, "apply.hex"}, apply_mem, 0, case_applies - 1);
    if (case_dumps > 0)
      $readmemh({folder, "log.hex"}, log_mem, 0, case_dumps * LANES - 1);
    if (!file_exists({folder, "notch.hex"})) begin
      fail("case", $sformatf("case %s has no notch.hex", name));
      return 0;
    end
    $readmemh({folder, "notch.hex"}, notch_mem, 0, case_frames - 1);
    $display("case %s: %0d frames, %0d dumps, %0d accesses, %0d automatic applies",
             name, case_frames, case_dumps, case_cfgs, case_applies);
    return 1;
  endfunction

  // REFERENCE NCO, DEMODULATOR, NOTCH AND LOOP

  // Runs without a case file follow the lanes with this reference and feed
  // its notched samples to the testbench's Farrow. A run that commits a
  // tuning word tells the reference with ref_commit before the dump.
  int quarter_wave [256];
  int cordic_angle [16];

  logic [23:0] ref_word;
  logic [23:0] ref_next_word;
  int          ref_next_gain;
  bit          ref_pending;
  bit          ref_tuned;
  logic [23:0] ref_accumulator;

  longint ref_sum_i  [LANES];
  longint ref_sum_q  [LANES];
  longint ref_done_i [LANES];
  longint ref_done_q [LANES];
  longint ref_held_i [LANES];
  longint ref_held_q [LANES];
  int     ref_notch_ring [64][LANES];

  bit          ref_loop_en;
  bit          ref_hold;
  int          ref_shift;
  int          ref_gain;
  int          ref_thresh;
  logic [15:0] ref_shadow [LANES];

  logic [31:0] ref_log_iq    [LOG_SLOTS][LANES];
  logic [31:0] ref_log_delay [LOG_SLOTS][LANES];
  int          ref_log_dump  [LOG_SLOTS];

  function automatic int table_entry(int index);
    return int'($floor(2047.0 * $sin(2.0 * 3.141592653589793 * (real'(index) + 0.5) / 1024.0) + 0.5));
  endfunction

  // sine of table index j, folded from the quarter wave
  function automatic int pilot_sine(int index);
    int address;
    int magnitude;
    address = index & 255;
    magnitude = ((index >> 8) & 1) ? quarter_wave[255 - address] : quarter_wave[address];
    return ((index >> 9) & 1) ? -magnitude : magnitude;
  endfunction

  function automatic int pilot_cosine(int index);
    return pilot_sine((index + 256) & 1023);
  endfunction

  function automatic void init_tables();
    for (int i = 0; i < 256; i++)
      quarter_wave[i] = table_entry(i);
    for (int i = 0; i < 16; i++)
      cordic_angle[i] = int'($floor(65536.0 * $atan($pow(2.0, -real'(i))) / (2.0 * 3.141592653589793) + 0.5));
  endfunction

  function automatic void cordic(longint i_sum, longint q_sum, output int phase, output int amp);
    longint x;
    longint y;
    longint z;
    longint x_next;
    x = i_sum;
    y = -q_sum;
    z = 0;
    if (x < 0) begin
      x = -x;
      y = -y;
      z = 32768;
    end
    for (int i = 0; i < 16; i++) begin
      if (y < 0) begin
        x_next = x - (y >>> i);
        y = y + (x >>> i);
        z = z - cordic_angle[i];
      end else begin
        x_next = x + (y >>> i);
        y = y - (x >>> i);
        z = z + cordic_angle[i];
      end
      x = x_next;
    end
    phase = int'(z & 16'hFFFF);
    amp = int'((x >>> 8) & 16'hFFFF);
  endfunction

  function automatic void ref_reset();
    for (int l = 0; l < LANES; l++) begin
      ref_sum_i[l] = 0;
      ref_sum_q[l] = 0;
      ref_done_i[l] = 0;
      ref_done_q[l] = 0;
      ref_held_i[l] = 0;
      ref_held_q[l] = 0;
      ref_shadow[l] = '0;
    end
    ref_loop_en = 0;
    ref_hold = 0;
    ref_shift = 0;
    ref_gain = 0;
    ref_thresh = 0;
    ref_word = '0;
    ref_pending = 0;
    ref_tuned = 0;
    ref_accumulator = '0;
    foreach (ref_log_dump[s])
      ref_log_dump[s] = -1;
  endfunction

  // A commit that the next dump takes. W applies from the first frame of the
  // next block, and the pass on that dump's sums is skipped.
  function automatic void ref_commit(logic [23:0] word, int gain);
    ref_next_word = word;
    ref_next_gain = gain;
    ref_pending = 1;
  endfunction

  function automatic void ref_pass(int dump);
    int phase [LANES];
    int amp [LANES];
    bit is_weak [LANES];
    bit enabled;
    int slot;
    longint delta;
    longint measured;
    for (int l = 0; l < LANES; l++) begin
      cordic(ref_done_i[l], ref_done_q[l], phase[l], amp[l]);
      is_weak[l] = amp[l] < ref_thresh;
    end
    enabled = ref_loop_en && !ref_hold && !ref_tuned;
    if (enabled && !is_weak[0]) begin
      for (int l = 1; l < LANES; l++) begin
        if (is_weak[l])
          continue;
        delta = wrap(longint'(phase[l]) - longint'(phase[0]), 16);
        measured = sat(longint'($signed(ref_shadow[0])) - ((longint'(ref_gain) * delta) >>> 9), 16);
        ref_shadow[l] = 16'(sat(longint'($signed(ref_shadow[l]))
                               + ((measured - longint'($signed(ref_shadow[l]))) >>> ref_shift), 16));
      end
    end
    slot = dump % LOG_SLOTS;
    ref_log_dump[slot] = dump;
    for (int l = 0; l < LANES; l++) begin
      ref_log_iq[slot][l] = {16'(ref_done_i[l] >>> 7), 16'(ref_done_q[l] >>> 7)};
      ref_log_delay[slot][l] = {16'(amp[l]), ref_shadow[l]};
    end
  endfunction

  function automatic void ref_frame(int frame, logic [95:0] row);
    longint x;
    longint pilot;
    logic [23:0] phase;
    int index;
    int cosine;
    int sine;
    if (frame > 0 && frame % DUMP_FRAMES == 0) begin
      for (int l = 0; l < LANES; l++) begin
        ref_done_i[l] = ref_sum_i[l] >>> 10;
        ref_done_q[l] = ref_sum_q[l] >>> 10;
        ref_sum_i[l] = 0;
        ref_sum_q[l] = 0;
      end
      ref_tuned = ref_pending;
      if (ref_pending) begin
        ref_word = ref_next_word;
        ref_gain = ref_next_gain;
        ref_pending = 0;
      end
      ref_pass(frame / DUMP_FRAMES - 1);
    end
    if (frame >= DUMP_FRAMES + NOTCH_LAG && frame % DUMP_FRAMES == NOTCH_LAG) begin
      ref_held_i = ref_done_i;
      ref_held_q = ref_done_q;
    end
    for (int l = 0; l < LANES; l++) begin
      phase = ref_accumulator + 24'(l) * ref_word;
      index = int'(phase[23:14]);
      cosine = pilot_cosine(index);
      sine = pilot_sine(index);
      x = longint'(lane_raw(row, l));
      pilot = (ref_held_i[l] * cosine + ref_held_q[l] * sine) >>> 21;
      ref_notch_ring[frame % 64][l] = int'(sat(x - pilot, 14));
      ref_sum_i[l] += x * cosine;
      ref_sum_q[l] += x * sine;
    end
    ref_accumulator += {ref_word[20:0], 3'b000};
  endfunction

  // REFERENCE FARROW

  typedef int coef_set_t [4][MAX_TAPS];

  check_t check = CHK_NONE;
  int     saturated_high = 0;  // expected outputs at either end of the range
  int     saturated_low = 0;

  coef_set_t bench_coef [4];

  // reset values: cubic Lagrange for four taps, quadratic for three
  function automatic coef_set_t lagrange();
    coef_set_t set;
    if (taps == 4)
      set = '{'{0, 16384, 0, 0},
              '{-5461, -8192, 16384, -2731},
              '{8192, -16384, 8192, 0},
              '{-2731, 8192, -8192, 2731}};
    else
      set = '{'{0, 16384, 0, 0},
              '{-8192, 0, 8192, 0},
              '{8192, -16384, 8192, 0},
              '{0, 0, 0, 0}};
    return set;
  endfunction

  function automatic void reset_coefficients();
    for (int part = 0; part < 4; part++)
      bench_coef[part] = lagrange();
  endfunction

  // notched composite sample, from the case or from the reference
  function automatic longint notched(longint index);
    longint frame;
    if (index < 0)
      return 0;
    frame = index / LANES;
    if (check != CHK_CASE)
      return longint'(ref_notch_ring[frame % 64][index % LANES]);
    if (frame >= case_frames)
      return 0;
    return longint'($signed(notch_mem[frame][14 * (index % LANES) +: 14]));
  endfunction

  function automatic int farrow(int frame, int lane, logic [15:0] delay, coef_set_t coef);
    longint n;
    longint base;
    longint tap [MAX_TAPS];
    longint branch [4];
    longint mu;
    longint value;
    n = longint'(LANES) * frame + lane;
    base = delay[15] ? n - 1 : n;
    for (int t = 0; t < taps; t++)
      tap[t] = notched(base - 1 + t);
    for (int b = 0; b < 4; b++) begin
      value = 0;
      for (int t = 0; t < taps; t++)
        value += longint'(coef[b][t]) * tap[t];
      branch[b] = value >>> 12;
    end
    mu = longint'(delay[14:0]);
    value = branch[3];
    for (int b = 2; b >= 0; b--)
      value = ((value * mu) >>> 15) + branch[b];
    return int'(sat((value + 2) >>> 2, 14));
  endfunction

  // CORE SIDE: STIMULUS AND OUTPUT CHECKS

  int edges = 0;
  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      edges <= 0;
    else
      edges <= edges + 1;
  end

  // Outputs are judged in reset only after an edge in reset, since a register
  // may clear at the edge rather than at the assertion.
  int reset_edges = 0;
  always @(posedge core_clk)
    reset_edges <= (core_rst_n === 1'b0) ? reset_edges + 1 : 0;

  localparam int NOT_RUNNING = -(1 << 30);

  source_t     source = SRC_RANDOM;
  bit          ref_on = 0;
  int          sync_edges = 2;           // reset synchronizer stages, none in test mode
  bit          core_reset_acted = 0;
  int          pin_frame = NOT_RUNNING;  // frame driven now, taken at the next edge
  int          out_frame = NOT_RUNNING;  // frame whose output stands now
  longint      cycles = 0;
  logic [95:0] raw_ring [RING];
  logic [128:0] fbus_ring [4];
  int          valid_edge = -1;
  int          latency_measured = -1;
  longint      window_cycles = 0;
  longint      window_valid = 0;
  int          window_first = -1;
  int          window_last = -1;
  logic [23:0] tone_word;
  real         tone_amplitude = 1500.0;
  real         tone_phase = 0.7;

  // case bookkeeping on the output side
  logic [15:0] bench_active [LANES];
  logic [15:0] bench_shadow [LANES];
  int          next_apply = 0;
  int          guard_first = -1;
  logic [15:0] guard_active [LANES];
  coef_set_t   guard_coef [4];
  int          judged_frames;
  int          compared_frames;

  function automatic logic [95:0] source_row(int frame);
    logic [95:0] row;
    real time_index;
    real value;
    case (source)
      SRC_CASE: begin
        if (frame < 0)
          row = {$urandom, $urandom, $urandom};
        else if (frame < case_frames)
          row = in_mem[frame];
        else
          row = '0;
      end
      SRC_RANDOM:
        row = {$urandom, $urandom, $urandom};
      SRC_TONE: begin
        for (int l = 0; l < LANES; l++) begin
          time_index = real'(longint'(LANES) * frame + l);
          value = tone_amplitude * $cos(2.0 * 3.141592653589793 * real'(tone_word) / 16777216.0 * time_index + tone_phase);
          row[12 * l +: 12] = 12'($rtoi(value + ((value >= 0.0) ? 0.5 : -0.5)));
        end
      end
      default:
        row = '0;
    endcase
    return row;
  endfunction

  function automatic void check_case_frame(int frame);
    logic [115:0] expected;
    int model_value;
    int bench_value;
    int seen;
    while (next_apply < case_applies && int'(apply_mem[next_apply][159:128]) <= frame) begin
      for (int l = 0; l < LANES; l++) begin
        bench_active[l] = apply_mem[next_apply][16 * l +: 16];
      end
      next_apply++;
    end
    expected = out_mem[frame];
    for (int l = 0; l < LANES; l++)
      rtl_out[frame][14 * l +: 14] = cor[l];
    if (!expected[112]) begin
      if (guard_first < 0) begin
        guard_first = frame;
        guard_active = bench_active;
        guard_coef = bench_coef;
      end
      return;
    end
    if (guard_first >= 0) begin
      judge_guard(guard_first, frame - 1);
      guard_first = -1;
    end
    compared_frames++;
    for (int l = 0; l < LANES; l++) begin
      model_value = int'($signed(expected[14 * l +: 14]));
      seen = int'($signed(cor[l]));
      if ($isunknown(cor[l]) || seen != model_value)
        fail("output", $sformatf("case %s frame %0d lane %0d: expected %0d, seen %0d (cycle %0d)",
                                 case_name, frame, l, model_value, seen, cycles));
      if (frame + 1 < case_frames) begin
        bench_value = farrow(frame, l, bench_active[l], bench_coef[l / 2]);
        if (bench_value != model_value)
          fail("bench-model", $sformatf("case %s frame %0d lane %0d: model %0d, testbench Farrow %0d (delay %h)",
                                        case_name, frame, l, model_value, bench_value, bench_active[l]));
      end
    end
  endfunction

  function automatic void check_reference_frame(int frame);
    int expected;
    for (int l = 0; l < LANES; l++) begin
      expected = farrow(frame, l, bench_active[l], bench_coef[l / 2]);
      if (expected == 8191)
        saturated_high++;
      if (expected == -8192)
        saturated_low++;
      if ($isunknown(cor[l]) || int'($signed(cor[l])) != expected)
        fail("output", $sformatf("frame %0d lane %0d: expected %0d (reference), seen %0d (cycle %0d)",
                                 frame, l, expected, $signed(cor[l]), cycles));
    end
  endfunction

  always @(negedge core_clk) begin : core_side
    bit running;
    logic [95:0] row;
    logic [128:0] bus;
    logic [128:0] bus_expected;
    cycles++;
    running = core_rst_n === 1'b1 && (edges > 0 || sync_edges == 0);
    if (core_rst_n === 1'b0 && reset_edges > 0)
      core_reset_acted = 1;
    pin_frame = running ? edges - sync_edges : NOT_RUNNING;
    out_frame = running ? edges - sync_edges - LATENCY : NOT_RUNNING;

    // outputs in reset
    if (core_reset_acted && !running && (core_rst_n === 1'b1 || reset_edges > 0)) begin
      if (cor_valid !== 1'b0)
        fail("valid", "cor_valid is not low while the core is in reset");
      if (fbus_out_valid !== 1'b0 || fbus_out !== '0)
        fail("fbus", "frame bus output is not zero while the core is in reset");
      for (int l = 0; l < LANES; l++)
        if (cor[l] !== '0)
          fail("zero", $sformatf("cor_lane%0d is %h while the core is in reset", l, cor[l]));
    end

    // frame bus, two stages
    if (core_reset_acted && running) begin
      bus_expected = (edges - 1 >= 1 + sync_edges) ? fbus_ring[(edges - 1) % 4] : '0;
      bus = {fbus_out_valid, fbus_out};
      if (bus !== bus_expected)
        fail("fbus", $sformatf("edge %0d after reset: fbus_out %h, expected %h", edges, bus, bus_expected));
    end

    // valid and latency
    if (core_reset_acted && running) begin
      if (cor_valid === 1'b1 && latency_measured < 0 && valid_edge < 0) begin
        valid_edge = edges;
        latency_measured = edges - sync_edges;
      end
      if (out_frame < 0 && cor_valid !== 1'b0)
        fail("valid", $sformatf("cor_valid high for frame %0d, before frame 0", out_frame));

      // frames before frame 0 count as zero, valid or not
      if (out_frame < 0)
        for (int l = 0; l < LANES; l++)
          if (cor[l] !== '0)
            fail("zero", $sformatf("cor_lane%0d is %h for frame %0d, before frame 0", l, cor[l], out_frame));
      if (out_frame >= 0 && cor_valid !== 1'b1)
        fail("valid", $sformatf("cor_valid low for frame %0d", out_frame));
      if (out_frame >= 0) begin
        if (window_first >= 0 && out_frame >= window_first && out_frame <= window_last) begin
          window_cycles++;
          if (cor_valid === 1'b1)
            window_valid++;
        end
        if (check == CHK_CASE && out_frame < case_frames)
          check_case_frame(out_frame);
        else if (check == CHK_REFERENCE)
          check_reference_frame(out_frame);
      end
    end

    // shadow delays follow the logged pass of each dump
    if (check == CHK_CASE && running && pin_frame > 0 && pin_frame % DUMP_FRAMES == 0
        && pin_frame / DUMP_FRAMES <= case_dumps) begin
      for (int l = 0; l < LANES; l++)
        bench_shadow[l] = log_mem[LANES * (pin_frame / DUMP_FRAMES - 1) + l][15:0];
    end

    // lane inputs for the next edge
    row = source_row(running ? pin_frame : -1);
    for (int l = 0; l < LANES; l++)
      adc[l] = row[12 * l +: 12];
    if (running && pin_frame >= 0) begin
      raw_ring[pin_frame % RING] = row;
      if (ref_on)
        ref_frame(pin_frame, row);
    end

    // frame bus input for the next edge
    bus = {1'($urandom), $urandom, $urandom, $urandom, $urandom};
    fbus_in_valid = bus[128];
    fbus_in = bus[127:0];
    fbus_ring[(edges + 1) % 4] = bus;
    scan_in = 8'($urandom);
  end

  // GUARD WINDOWS

  // A software apply or coefficient write lands at a frame that depends on the
  // handshake. Each frame of the window must match one state of the sequence
  // of writes, the same state for all eight lanes, in order, and within the
  // frames that the write's issue and completion allow.
  function automatic void judge_guard(int first, int last);
    int writes [$];
    logic [15:0] state_delay [$][LANES];
    coef_set_t state_coef [$][4];
    logic [15:0] delay_now [LANES];
    coef_set_t coef_now [4];
    int current;
    int low_state;
    int high_state;
    int chosen;
    bit match;
    int lane_fail;
    int addr;
    int offset;
    judged_frames += last - first + 1;
    delay_now = guard_active;
    coef_now = guard_coef;
    state_delay.push_back(delay_now);
    state_coef.push_back(coef_now);
    for (int i = 0; i < case_cfgs; i++) begin
      addr = int'(cfg_mem[i][77:64]) & 16'h3FFC;
      if (cfg_mem[i][151:144] != 0 || int'(cfg_mem[i][143:112]) - 16 > last
          || int'(cfg_mem[i][111:80]) + 16 < first)
        continue;
      if (addr == A_CMD && cfg_mem[i][0]) begin
        for (int l = 0; l < LANES; l++)
          delay_now[l] = 16'(cfg_delay[i][l]);
      end else if (addr >= A_COEF && addr < A_COEF + 16'h400) begin
        offset = addr - A_COEF;
        if (((offset & 8'hFF) >> 5) < 4 && ((offset >> 2) & 7) < taps)
          coef_now[offset >> 8][(offset & 8'hFF) >> 5][(offset >> 2) & 7] = int'($signed(cfg_mem[i][15:0]));
      end else
        continue;
      writes.push_back(i);
      state_delay.push_back(delay_now);
      state_coef.push_back(coef_now);
    end
    current = 0;
    for (int frame = first; frame <= last; frame++) begin
      high_state = 0;
      low_state = 0;
      foreach (writes[w]) begin
        if (frame >= cfg_issue[writes[w]] - 2)
          high_state = w + 1;
        if (frame > cfg_done[writes[w]])
          low_state = w + 1;
      end
      chosen = -1;
      for (int s = (current > low_state ? current : low_state); s <= high_state; s++) begin
        match = 1;
        for (int l = 0; l < LANES; l++) begin
          if (int'($signed(rtl_out[frame][14 * l +: 14]))
              != farrow(frame, l, state_delay[s][l], state_coef[s][l / 2]))
            match = 0;
        end
        if (match) begin
          chosen = s;
          break;
        end
      end
      if (chosen < 0) begin
        lane_fail = 0;
        for (int l = LANES - 1; l >= 0; l--)
          if (int'($signed(rtl_out[frame][14 * l +: 14]))
              != farrow(frame, l, state_delay[current][l], state_coef[current][l / 2]))
            lane_fail = l;
        fail("guard", $sformatf("case %s frame %0d (guard window %0d-%0d): no single state of the %0d writes fits all lanes; lane %0d seen %0d, state %0d gives %0d",
                                case_name, frame, first, last, writes.size(), lane_fail,
                                $signed(rtl_out[frame][14 * lane_fail +: 14]), current,
                                farrow(frame, lane_fail, state_delay[current][lane_fail],
                                       state_coef[current][lane_fail / 2])));
        continue;
      end
      current = chosen;
    end
    if (current != writes.size() && last + 1 < case_frames)
      fail("guard", $sformatf("case %s guard window %0d-%0d ends in state %0d of %0d",
                              case_name, first, last, current, writes.size()));
    bench_active = state_delay[writes.size()];
    bench_coef = state_coef[writes.size()];
  endfunction

  // APB SIDE: PREADY

  // PREADY ends one transfer in one cycle, so it is high only in an access
  // phase. The master ends that phase at the edge that samples PREADY.
  bit apb_reset_seen = 0;
  always @(posedge apb_clk) begin
    if (apb_rst_n === 1'b0)
      apb_reset_seen <= 1;
    if (apb_reset_seen && apb_pready === 1'b1 && !(apb_psel === 1'b1 && apb_penable === 1'b1))
      fail("pready", $sformatf("PREADY high outside an access phase (PSEL %b, PENABLE %b)", apb_psel, apb_penable));
  end

  // BENCH STATE SHARED BY THE PROCEDURES

  int     apb_issue_frame;
  int     apb_done_frame;
  realtime apb_issue_time;
  realtime apb_done_time;
  int     apb_transfers = 0;

  real core_reset_min;
  real apb_reset_min;

  typedef enum int {HIT_CORE, HIT_APB, HIT_BOTH} reset_kind_t;

  logic [31:0] sentinel_log;
  logic [31:0] sentinel_capture;
  logic [31:0] sentinel_ctrl;

  localparam logic [13:0] TARGET_LOG     = A_LOG_DELAY + 14'(4 * (LANES * 31 + 5));
  localparam logic [13:0] TARGET_CAPTURE = A_CAPTURE + 14'(16'h400 * 3 + 4 * 77);
  localparam logic [13:0] GUARD_WORD     = A_LOG_IQ + 14'(4 * (LANES * 30 + 2));

  // The procedures sit in a class because the simulator inlines a module's
  // tasks at every call, which made the model too large to compile.
  class procedures;

    static virtual driggs_tsc_tb_controls drive;

    // APB MASTER

    static task automatic apb_idle();
      drive.psel = 1'b0;
      drive.penable = 1'b0;
      drive.pwrite = 1'($urandom);
      drive.paddr = 14'($urandom);
      drive.pwdata = $urandom;
    endtask

    // One transfer. completed is 0 when an APB reset ends it early.
    static task automatic apb_transfer(input bit write, input logic [13:0] addr, input logic [31:0] wdata,
                                output logic [31:0] rdata, output bit error, output bit completed);
      int waited;
      completed = 0;
      error = 0;
      rdata = 'x;
      @(negedge apb_clk);
      if (apb_rst_n !== 1'b1)
        return;
      drive.psel = 1'b1;
      drive.penable = 1'b0;
      drive.pwrite = write;
      drive.paddr = addr;
      drive.pwdata = write ? wdata : $urandom;
      apb_issue_frame = pin_frame;
      apb_issue_time = $realtime;
      @(negedge apb_clk);
      if (apb_rst_n !== 1'b1) begin
        apb_idle();
        return;
      end
      drive.penable = 1'b1;
      waited = 0;
      forever begin
        #(apb_period / 4.0);
        if (apb_rst_n !== 1'b1) begin
          apb_idle();
          return;
        end
        if (apb_pready === 1'b1)
          break;
        if (apb_pready !== 1'b0)
          fail("apb", $sformatf("PREADY unknown during a transfer to %h", addr));
        waited++;
        if (waited > APB_TIMEOUT) begin
          fail("apb", $sformatf("no PREADY after %0d cycles, address %h", APB_TIMEOUT, addr));
          apb_idle();
          return;
        end
        @(negedge apb_clk);
        if (apb_rst_n !== 1'b1) begin
          apb_idle();
          return;
        end
      end
      rdata = apb_prdata;
      error = apb_pslverr;
      if ($isunknown(apb_pslverr))
        fail("apb", $sformatf("PSLVERR unknown with PREADY, address %h", addr));
      @(posedge apb_clk);
      completed = apb_rst_n === 1'b1;
      apb_done_frame = pin_frame;
      apb_done_time = $realtime;
      apb_transfers++;
      @(negedge apb_clk);
      apb_idle();
    endtask

    static task automatic apb_write(input logic [13:0] addr, input logic [31:0] data);
      logic [31:0] unused;
      bit error;
      bit completed;
      apb_transfer(1, addr, data, unused, error, completed);
      if (!completed || error)
        fail("apb", $sformatf("write %h to %h: %s", data, addr, completed ? "PSLVERR" : "not completed"));
    endtask

    static task automatic apb_read(input logic [13:0] addr, output logic [31:0] data);
      bit error;
      bit completed;
      apb_transfer(0, addr, 0, data, error, completed);
      if (!completed || error)
        fail("apb", $sformatf("read of %h: %s", addr, completed ? "PSLVERR" : "not completed"));
    endtask

    static task automatic apb_expect(input logic [13:0] addr, input logic [31:0] expected,
                              input logic [31:0] mask, input string what);
      logic [31:0] data;
      apb_read(addr, data);
      if ((data & mask) !== (expected & mask))
        fail("register", $sformatf("%s: read %h at %h, expected %h (mask %h)", what, data, addr, expected, mask));
    endtask

    static task automatic apb_expect_error(input bit write, input logic [13:0] addr, input logic [31:0] data);
      logic [31:0] unused;
      bit error;
      bit completed;
      apb_transfer(write, addr, data, unused, error, completed);
      if (!completed || !error)
        fail("decode", $sformatf("%s of unmapped address %h completed %0d with PSLVERR %0d",
                                 write ? "write" : "read", addr, completed, error));
    endtask

    static task automatic wait_frame(input int frame);
      while (pin_frame < frame)
        @(negedge core_clk);
    endtask

    // RESETS

    static task automatic bench_state_reset();
      valid_edge = -1;
      latency_measured = -1;
      ref_reset();
      reset_coefficients();
      for (int l = 0; l < LANES; l++) begin
        bench_active[l] = '0;
        bench_shadow[l] = '0;
      end
      next_apply = 0;
      guard_first = -1;
    endtask

    // Asserts core_rst_n for at least low_ns and releases it between edges.
    static task automatic core_reset(input real low_ns);
      @(negedge core_clk);
      #(core_period / 8.0);
      drive.core_rst_n = 1'b0;
      #(low_ns);
      @(negedge core_clk);
      bench_state_reset();
      drive.core_rst_n = 1'b1;
    endtask


    // Waits until the APB side can take an access after a core reset.
    static task automatic wait_core_ready();
      wait_frame(16);
    endtask

    // CASE RUNS

    static task automatic run_accesses();
      int op;
      int start;
      int finish;
      logic [13:0] addr;
      logic [31:0] mask;
      logic [31:0] data;
      logic [31:0] seen;
      bit error;
      bit completed;
      for (int i = 0; i < case_cfgs; i++) begin
        op = int'(cfg_mem[i][151:144]);
        start = int'(cfg_mem[i][143:112]);
        finish = int'(cfg_mem[i][111:80]);
        addr = cfg_mem[i][77:64];
        mask = cfg_mem[i][63:32];
        data = cfg_mem[i][31:0];
        while (pin_frame < start)
          @(negedge apb_clk);
        if ((addr & 14'h3FFC) == A_CMD && data[0] && op == 0) begin
          for (int l = 0; l < LANES; l++)
            cfg_delay[i][l] = int'(bench_shadow[l]);
        end
        apb_transfer(op == 0, addr, data, seen, error, completed);
        cfg_issue[i] = apb_issue_frame;
        cfg_done[i] = apb_done_frame;
        if (!completed || error)
          fail("apb", $sformatf("case %s access %0d to %h: %s", case_name, i, addr,
                                completed ? "PSLVERR" : "not completed"));
        if (apb_done_frame >= finish)
          fail("case-timing", $sformatf("case %s access %0d to %h completed at frame %0d, its window ends at %0d",
                                        case_name, i, addr, apb_done_frame, finish));
        if (op == 1 && (seen & mask) !== (data & mask))
          fail("register", $sformatf("case %s access %0d (frame %0d): read %h at %h, expected %h (mask %h)",
                                     case_name, i, apb_issue_frame, seen, addr, data, mask));
        if (op == 0 && (addr & 14'h3FE0) == A_DLY_SHADOW)
          bench_shadow[(addr >> 2) & 7] = data[15:0];
      end
    endtask

    static task automatic check_log(input int dumps);
      int slot;
      logic [31:0] seen;
      for (int d = 0; d < dumps; d++) begin
        slot = d % LOG_SLOTS;
        for (int l = 0; l < LANES; l++) begin
          apb_read(A_LOG_IQ + 14'(4 * (LANES * slot + l)), seen);
          if (seen !== log_mem[LANES * d + l][63:32])
            fail("log", $sformatf("case %s dump %0d lane %0d: log_iq %h, expected %h",
                                  case_name, d, l, seen, log_mem[LANES * d + l][63:32]));
          apb_read(A_LOG_DELAY + 14'(4 * (LANES * slot + l)), seen);
          if (seen !== log_mem[LANES * d + l][31:0])
            fail("log", $sformatf("case %s dump %0d lane %0d: log_delay %h, expected %h",
                                  case_name, d, l, seen, log_mem[LANES * d + l][31:0]));
        end
      end
    endtask

    // Reads all eight capture SRAMs and finds the common first frame f0 within
    // the frames that the command allows.
    static task automatic check_capture(input int issue_frame, input int done_frame, input string what,
                                        output int found);
      logic [15:0] words [LANES][CAPTURE_WORDS];
      logic [31:0] seen;
      bit match;
      for (int l = 0; l < LANES; l++)
        for (int w = 0; w < CAPTURE_WORDS; w++) begin
          apb_read(A_CAPTURE + 14'(16'h400 * l + 4 * w), seen);
          if (seen[31:16] !== 16'h0000)
            fail("capture", $sformatf("%s: capture word %0d of lane %0d reads %h, upper half not zero", what, w, l, seen));
          words[l][w] = seen[15:0];
        end
      found = -1;
      for (int f0 = issue_frame - 4; f0 <= done_frame + 4 && found < 0; f0++) begin
        match = 1;
        for (int l = 0; l < LANES && match; l++)
          for (int w = 0; w < CAPTURE_WORDS && match; w++)
            if (words[l][w] !== 16'(lane_raw(raw_ring[(f0 + w) % RING], l)))
              match = 0;
        if (match)
          found = f0;
      end
      if (found < 0) begin
        fail("capture", $sformatf("%s: no frame f0 within %0d to %0d gives 256 consecutive raw samples on all lanes (lane 0 word 0 %h, raw lane 0 at frame %0d %h)",
                                  what, issue_frame - 4, done_frame + 4, words[0][0], issue_frame,
                                  16'(lane_raw(raw_ring[issue_frame % RING], 0))));
        for (int l = 0; l < LANES; l++) begin
          match = 0;
          for (int f0 = issue_frame - 4; f0 <= done_frame + 4 && !match; f0++) begin
            match = 1;
            for (int w = 0; w < CAPTURE_WORDS && match; w++)
              if (words[l][w] !== 16'(lane_raw(raw_ring[(f0 + w) % RING], l)))
                match = 0;
            if (match)
              $display("  lane %0d alone matches from frame %0d", l, f0);
          end
        end
      end else
        $display("%s: capture starts at frame %0d (command issued at frame %0d, completed at %0d)",
                 what, found, issue_frame, done_frame);
    endtask

    static task automatic run_case(input string name);
      int start;
      int capture_issue;
      int capture_done;
      if (!load_case(name))
        return;
      check = CHK_NONE;
      source = SRC_CASE;
      ref_on = 0;
      core_reset(core_reset_min + core_period * $urandom_range(0, 8));
      compared_frames = 0;
      judged_frames = 0;
      check = CHK_CASE;
      run_accesses();
      wait_frame(case_frames + LATENCY + 4);
      if (guard_first >= 0) begin
        judge_guard(guard_first, case_frames - 1);
        guard_first = -1;
      end
      check = CHK_NONE;
      if (next_apply != case_applies)
        fail("bench", $sformatf("case %s: %0d of %0d automatic applies reached", name, next_apply, case_applies));
      check_log(case_dumps);
      capture_issue = -1;
      for (int i = 0; i < case_cfgs; i++)
        if ((cfg_mem[i][77:64] & 14'h3FFC) == A_CMD && cfg_mem[i][151:144] == 0 && cfg_mem[i][1]) begin
          capture_issue = cfg_issue[i];
          capture_done = cfg_done[i];
        end
      if (capture_issue >= 0)
        check_capture(capture_issue, capture_done, {"case ", name}, start);
      $display("case %s done: %0d frames compared, %0d in guard windows, errors so far %0d",
               name, compared_frames, judged_frames, errors);
    endtask

    // TEST: WORKLOAD

    static task automatic test_workload();
      real per_cycle;
      window_first = 2 * DUMP_FRAMES;
      window_last = 1 << 30;
      window_cycles = 0;
      window_valid = 0;
      run_case("sustained");
      if (window_cycles == 0) begin
        fail("bench", "no steady window");
        return;
      end
      per_cycle = real'(window_valid) / real'(window_cycles);
      $display("FIGURE lane_samples_per_cycle %0.3f", per_cycle);
      $display("FIGURE latency_cycles %0d", latency_measured);
      if (per_cycle != 1.0)
        fail("throughput", $sformatf("%0.4f valid samples per lane per cycle, expected 1", per_cycle));
    endtask

    // TEST: REGISTERS AND MEMORIES

    // Waits until a software access to a log slot can no longer meet the logger
    // of the coming dump, which writes slot (dump mod 32) soon after it.
    static task automatic wait_log_slot_free(input int slot);
      int position;
      int next_dump;
      forever begin
        position = pin_frame % DUMP_FRAMES;
        next_dump = pin_frame / DUMP_FRAMES;
        if (next_dump % LOG_SLOTS == slot && position > DUMP_FRAMES - 120)
          wait_frame((next_dump + 1) * DUMP_FRAMES + 700);
        else if (pin_frame >= DUMP_FRAMES && (next_dump - 1) % LOG_SLOTS == slot && position < 700)
          wait_frame(next_dump * DUMP_FRAMES + 700);
        else
          return;
      end
    endtask

    static task automatic check_reset_values(input string what);
      coef_set_t reset_set;
      reset_set = lagrange();
      apb_expect(A_ID, ID_VALUE, '1, {what, ": ID"});
      apb_expect(A_CTRL, 0, '1, {what, ": CTRL"});
      apb_expect(A_CMD, 0, '1, {what, ": CMD"});
      apb_expect(A_STATUS, 0, 32'h0000_FFFE, {what, ": STATUS"});
      apb_expect(A_TUNE_W, 0, '1, {what, ": TUNE_W"});
      apb_expect(A_LOOP_G, 0, '1, {what, ": LOOP_G"});
      apb_expect(A_AMP_THRESH, 0, '1, {what, ": AMP_THRESH"});
      apb_expect(A_TUNE_W_ACTIVE, 0, '1, {what, ": TUNE_W_ACTIVE"});
      apb_expect(A_LOOP_G_ACTIVE, 0, '1, {what, ": LOOP_G_ACTIVE"});
      for (int l = 0; l < LANES; l++) begin
        apb_expect(A_DLY_SHADOW + 14'(4 * l), 0, '1, $sformatf("%s: DLY_SHADOW[%0d]", what, l));
        apb_expect(A_DLY_ACTIVE + 14'(4 * l), 0, '1, $sformatf("%s: DLY_ACTIVE[%0d]", what, l));
      end
      for (int p = 0; p < 4; p++)
        for (int b = 0; b < 4; b++)
          for (int t = 0; t < 8; t++)
            apb_expect(A_COEF + 14'(16'h100 * p + 4 * (8 * b + t)), (t < taps) ? {16'h0, 16'(reset_set[b][t])} : 0, '1,
                       $sformatf("%s: COEF[%0d] h[%0d][%0d]", what, p, b, t));
    endtask

    // Reads every coefficient of every partition; t >= T reads 0.
    static task automatic check_coefficients(input coef_set_t expected [4], input string what);
      for (int p = 0; p < 4; p++)
        for (int b = 0; b < 4; b++)
          for (int t = 0; t < 8; t++)
            apb_expect(A_COEF + 14'(16'h100 * p + 4 * (8 * b + t)),
                       (t < taps) ? {16'h0, 16'(expected[p][b][t])} : 32'h0, '1,
                       $sformatf("%s: COEF[%0d] h[%0d][%0d]", what, p, b, t));
    endtask

    // Writes every shadow delay and applies them. The outputs are not judged
    // while the apply is in flight, since it lands at a frame that depends on
    // the handshake.
    static task automatic set_delays(input logic [15:0] delays [LANES]);
      check_t was;
      was = check;
      check = CHK_NONE;
      quiet(200);
      for (int l = 0; l < LANES; l++) begin
        apb_write(A_DLY_SHADOW + 14'(4 * l), {16'h0, delays[l]});
        ref_shadow[l] = delays[l];
      end
      apb_write(A_CMD, CMD_APPLY);
      bench_active = delays;
      wait_frame(apb_done_frame + LATENCY + 4);
      check = was;
    endtask

    // Reads LOG_PTR and DUMP_COUNT where no dump is near and compares them
    // with the dumps since the last core reset.
    static task automatic check_dump_counters(input string what);
      int dumps;
      while (pin_frame % DUMP_FRAMES > DUMP_FRAMES - 80 || pin_frame % DUMP_FRAMES < 600)
        @(negedge core_clk);
      dumps = pin_frame / DUMP_FRAMES;
      apb_expect(A_LOG_PTR, dumps % LOG_SLOTS, '1, {what, ": LOG_PTR"});
      apb_expect(A_STATUS, (dumps & 16'hFFFF) << 16, 32'hFFFF_0000, {what, ": STATUS.DUMP_COUNT"});
    endtask

    // Compares a logged slot with the reference.
    static task automatic check_reference_slot(input int slot, input string what);
      logic [31:0] seen;
      wait_log_slot_free(slot);
      if (ref_log_dump[slot] < 0)
        return;
      for (int l = 0; l < LANES; l++) begin
        apb_read(A_LOG_IQ + 14'(4 * (LANES * slot + l)), seen);
        if (seen !== ref_log_iq[slot][l])
          fail("log", $sformatf("%s: dump %0d slot %0d lane %0d log_iq %h, expected %h",
                                what, ref_log_dump[slot], slot, l, seen, ref_log_iq[slot][l]));
        apb_read(A_LOG_DELAY + 14'(4 * (LANES * slot + l)), seen);
        if (seen !== ref_log_delay[slot][l])
          fail("log", $sformatf("%s: dump %0d slot %0d lane %0d log_delay %h, expected %h",
                                what, ref_log_dump[slot], slot, l, seen, ref_log_delay[slot][l]));
      end
    endtask

    static task automatic test_registers();
      logic [31:0] pattern [LANES][CAPTURE_WORDS];
      logic [31:0] log_pattern [2][256];
      logic [31:0] seen;
      logic [31:0] value;
      int unmapped [$];
      int slot_base;
      coef_set_t written [4];
      logic [15:0] delays [LANES];

      source = SRC_RANDOM;
      ref_on = 1;
      core_reset(core_reset_min);
      check = CHK_REFERENCE;
      wait_core_ready();
      check_reset_values("after reset");

      // bits 1:0 of the address are ignored
      apb_expect(A_ID | 14'h3, ID_VALUE, '1, "ID with address bits 1:0 set");

      // control registers, away from any dump so that no pass samples HOLD
      quiet(300);
      apb_write(A_CTRL, 32'hFFFF_FFFC);
      ref_hold = 0;
      apb_expect(A_CTRL, 32'h0000_00F0, '1, "CTRL takes [7:4] only");
      apb_write(A_CTRL, 32'h0000_0052);
      apb_expect(A_CTRL, 32'h0000_0052, '1, "CTRL HOLD and K");
      ref_hold = 1;
      ref_shift = 5;
      apb_write(A_CTRL, 32'h0000_00A0);
      ref_hold = 0;
      ref_shift = 10;
      apb_expect(A_CTRL, 32'h0000_00A0, '1, "CTRL K");
      apb_write(A_TUNE_W, 32'hFFFF_FFFF);
      apb_expect(A_TUNE_W, 32'h00FF_FFFF, '1, "TUNE_W [23:0]");
      apb_write(A_TUNE_W, 32'h5A5A_A5A5);
      apb_expect(A_TUNE_W, 32'h005A_A5A5, '1, "TUNE_W pattern");
      apb_write(A_LOOP_G, 32'hFFFF_FFFF);
      apb_expect(A_LOOP_G, 32'h0000_FFFF, '1, "LOOP_G [15:0]");
      apb_write(A_LOOP_G, 32'h1234_A55A);
      apb_expect(A_LOOP_G, 32'h0000_A55A, '1, "LOOP_G pattern");
      apb_write(A_AMP_THRESH, 32'hFFFF_0001);
      apb_expect(A_AMP_THRESH, 32'h0000_0001, '1, "AMP_THRESH [15:0]");
      apb_write(A_AMP_THRESH, 32'h0000_0000);
      apb_expect(A_TUNE_W_ACTIVE, 0, '1, "TUNE_W_ACTIVE without a commit");
      apb_expect(A_LOOP_G_ACTIVE, 0, '1, "LOOP_G_ACTIVE without a commit");

      // read-only registers ignore writes without an error
      apb_write(A_ID, 32'h0);
      apb_write(A_STATUS, 32'hFFFF_FFFF);
      apb_write(A_LOG_PTR, 32'h1F);
      apb_write(A_TUNE_W_ACTIVE, 32'h00FF_FFFF);
      apb_write(A_LOOP_G_ACTIVE, 32'hFFFF);
      for (int l = 0; l < LANES; l++)
        apb_write(A_DLY_ACTIVE + 14'(4 * l), 32'h1111 * (l + 1));
      apb_expect(A_ID, ID_VALUE, '1, "ID after a write");
      apb_expect(A_STATUS, 0, 32'h0000_FF0B, "STATUS after a write");
      apb_expect(A_TUNE_W_ACTIVE, 0, '1, "TUNE_W_ACTIVE after a write");
      apb_expect(A_LOOP_G_ACTIVE, 0, '1, "LOOP_G_ACTIVE after a write");
      for (int l = 0; l < LANES; l++)
        apb_expect(A_DLY_ACTIVE + 14'(4 * l), 0, '1, $sformatf("DLY_ACTIVE[%0d] after a write", l));

      // shadow delays: 16 bits, read back without sign extension
      for (int l = 0; l < LANES; l++) begin
        quiet(80);
        value = {$urandom} | 32'h8000;
        apb_write(A_DLY_SHADOW + 14'(4 * l), value);
        ref_shadow[l] = value[15:0];
        apb_expect(A_DLY_SHADOW + 14'(4 * l), {16'h0, value[15:0]}, '1, $sformatf("DLY_SHADOW[%0d]", l));
      end
      quiet(250);
      for (int l = 0; l < LANES; l++) begin
        apb_write(A_DLY_SHADOW + 14'(4 * l), 32'h0);
        ref_shadow[l] = '0;
      end

      // coefficients of every partition, t >= T reads 0; the writes beyond T
      // must leave the taps below T as they were
      check = CHK_NONE;
      for (int p = 0; p < 4; p++)
        for (int b = 0; b < 4; b++)
          for (int t = 0; t < 8; t++) begin
            value = $urandom;
            if (t < MAX_TAPS)
              written[p][b][t] = int'($signed(value[15:0]));
            apb_write(A_COEF + 14'(16'h100 * p + 4 * (8 * b + t)), value);
            apb_expect(A_COEF + 14'(16'h100 * p + 4 * (8 * b + t)), (t < taps) ? {16'h0, value[15:0]} : 0, '1,
                       $sformatf("COEF[%0d] h[%0d][%0d]", p, b, t));
          end
      check_coefficients(written, "after the writes beyond T");
      reset_coefficients();
      for (int p = 0; p < 4; p++)
        for (int b = 0; b < 4; b++)
          for (int t = 0; t < taps; t++)
            apb_write(A_COEF + 14'(16'h100 * p + 4 * (8 * b + t)), 32'(bench_coef[p][b][t]));
      wait_frame(pin_frame + 40);
      check = CHK_REFERENCE;

      // every word of both log SRAMs, slot by slot away from the logger
      for (int slot = 0; slot < LOG_SLOTS; slot++) begin
        wait_log_slot_free(slot);
        for (int l = 0; l < LANES; l++) begin
          log_pattern[0][LANES * slot + l] = $urandom;
          log_pattern[1][LANES * slot + l] = $urandom;
          apb_write(A_LOG_IQ + 14'(4 * (LANES * slot + l)), log_pattern[0][LANES * slot + l]);
          apb_write(A_LOG_DELAY + 14'(4 * (LANES * slot + l)), log_pattern[1][LANES * slot + l]);
        end
        for (int l = 0; l < LANES; l++) begin
          apb_expect(A_LOG_IQ + 14'(4 * (LANES * slot + l)), log_pattern[0][LANES * slot + l], '1,
                     $sformatf("LOG_IQ word %0d", LANES * slot + l));
          apb_expect(A_LOG_DELAY + 14'(4 * (LANES * slot + l)), log_pattern[1][LANES * slot + l], '1,
                     $sformatf("LOG_DELAY word %0d", LANES * slot + l));
        end
        if (ref_log_dump[slot] >= 0)
          ref_log_dump[slot] = -1;
      end

      // Delays away from zero from here to the unmapped addresses, so that
      // every branch of the Farrow reaches the outputs. With mu at zero only
      // h[0] does, and a stray write of another coefficient would not show.
      for (int l = 0; l < LANES; l++)
        delays[l] = 16'($urandom);
      set_delays(delays);

      // writes beyond T, with the outputs judged against the coefficients
      for (int p = 0; p < 4; p++)
        for (int b = 0; b < 4; b++)
          for (int t = taps; t < 8; t++)
            apb_write(A_COEF + 14'(16'h100 * p + 4 * (8 * b + t)), $urandom);
      wait_frame(apb_done_frame + LATENCY + 4);

      // every word of the eight capture SRAMs; a capture word shares its low
      // address bits with a coefficient, which it must leave alone
      for (int l = 0; l < LANES; l++)
        for (int w = 0; w < CAPTURE_WORDS; w++) begin
          pattern[l][w] = $urandom;
          apb_write(A_CAPTURE + 14'(16'h400 * l + 4 * w), pattern[l][w]);
        end
      for (int l = 0; l < LANES; l++)
        for (int w = 0; w < CAPTURE_WORDS; w++)
          apb_expect(A_CAPTURE + 14'(16'h400 * l + 4 * w), {16'h0, pattern[l][w][15:0]}, '1,
                     $sformatf("CAPTURE[%0d] word %0d", l, w));
      check_coefficients(bench_coef, "after the capture SRAM writes");
      for (int l = 0; l < LANES; l++)
        delays[l] = '0;
      set_delays(delays);

      // unmapped addresses: PSLVERR, and no write takes effect
      for (int a = 16'h0828; a < 16'h0840; a += 4)
        unmapped.push_back(a);
      for (int a = 16'h0880; a < 16'h1000; a += 16'h40)
        unmapped.push_back(a);
      unmapped.push_back(16'h0FFC);
      for (int a = 16'h1400; a < 16'h2000; a += 16'h104)
        unmapped.push_back(a);
      unmapped.push_back(16'h1FFC);
      foreach (unmapped[i]) begin
        apb_expect_error(0, 14'(unmapped[i]), 0);
        apb_expect_error(1, 14'(unmapped[i]), 32'hFFFF_FFFF);
      end
      apb_expect(A_CTRL, 32'h0000_00A0, '1, "CTRL after unmapped writes");
      apb_expect(A_TUNE_W, 32'h005A_A5A5, '1, "TUNE_W after unmapped writes");
      apb_expect(A_LOOP_G, 32'h0000_A55A, '1, "LOOP_G after unmapped writes");
      apb_expect(A_AMP_THRESH, 0, '1, "AMP_THRESH after unmapped writes");
      for (int l = 0; l < LANES; l++) begin
        apb_expect(A_DLY_SHADOW + 14'(4 * l), 0, '1, "DLY_SHADOW after unmapped writes");
        apb_expect(A_DLY_ACTIVE + 14'(4 * l), 0, '1, "DLY_ACTIVE after unmapped writes");
      end
      for (int p = 0; p < 4; p++)
        apb_expect(A_COEF + 14'(16'h100 * p + 4 * 1), 32'h4000, '1, "COEF h[0][1] after unmapped writes");
      apb_expect(A_CAPTURE + 14'h0, {16'h0, pattern[0][0][15:0]}, '1, "CAPTURE[0] word 0 after unmapped writes");
      apb_expect(A_STATUS, 0, 32'h0000_00FF, "STATUS after unmapped writes");

      // the logger has written over the slots of the dumps since the patterns
      check_dump_counters("register run");
      for (int slot = 0; slot < LOG_SLOTS; slot++)
        check_reference_slot(slot, "register run");

      // SRAM contents survive a core reset, registers do not
      apb_write(A_LOG_IQ + 14'(4 * 255), 32'hC0DE_0255);
      apb_write(A_LOG_DELAY + 14'(4 * 255), 32'hC0DE_0511);
      core_reset(core_reset_min);
      wait_core_ready();
      apb_expect(A_LOG_IQ + 14'(4 * 255), 32'hC0DE_0255, '1, "LOG_IQ word 255 after a core reset");
      apb_expect(A_LOG_DELAY + 14'(4 * 255), 32'hC0DE_0511, '1, "LOG_DELAY word 255 after a core reset");
      for (int l = 0; l < LANES; l++)
        apb_expect(A_CAPTURE + 14'(16'h400 * l + 4 * 200), {16'h0, pattern[l][200][15:0]}, '1,
                   $sformatf("CAPTURE[%0d] word 200 after a core reset", l));
      check_reset_values("after a second core reset");

      // log pointer and dump counter over more than one lap of the slots
      while (pin_frame < (LOG_SLOTS + 2) * DUMP_FRAMES) begin
        check_dump_counters("log pointer lap");
        wait_frame(pin_frame + 5 * DUMP_FRAMES);
      end
      check_dump_counters("log pointer lap");
      for (int slot = 0; slot < LOG_SLOTS; slot++)
        check_reference_slot(slot, "log pointer lap");
    endtask

    // Waits for the part of a block where no pass, logger or apply is running
    // and the next dump is still far.
    static task automatic quiet(input int needed);
      int position;
      position = pin_frame % DUMP_FRAMES;
      if (pin_frame < 0 || position < 560 || position + needed > DUMP_FRAMES - 60)
        wait_frame((pin_frame < 0 ? 0 : (pin_frame / DUMP_FRAMES + (position < 560 ? 0 : 1))) * DUMP_FRAMES + 560);
    endtask

    // Reads FARROW_TAPS from the design: coefficients with t >= T read 0.
    static task automatic read_taps();
      logic [31:0] seen;
      coef_set_t reset_set;
      wait_core_ready();
      apb_write(A_COEF + 14'(4 * (8 * 3 + 3)), 32'h0000_1234);
      apb_read(A_COEF + 14'(4 * (8 * 3 + 3)), seen);
      if (seen === 32'h0000_1234)
        taps = 4;
      else if (seen === 32'h0)
        taps = 3;
      else
        fail("register", $sformatf("COEF[0] h[3][3] reads %h after a write of 1234", seen));
      reset_coefficients();
      reset_set = lagrange();
      apb_write(A_COEF + 14'(4 * (8 * 3 + 3)), 32'(reset_set[3][3]));
      $display("FARROW_TAPS of the design: %0d", taps);
    endtask

    // TEST: RESETS

    // Waits while a dump may log into the slots of the sentinel and target
    // words (0, 30 and 31) within the next span frames.
    static task automatic clear_of_logger(input int span);
      int block;
      int position;
      forever begin
        block = pin_frame / DUMP_FRAMES;
        position = pin_frame % DUMP_FRAMES;
        if (pin_frame < 0)
          return;
        if ((block % LOG_SLOTS == 0 || block % LOG_SLOTS >= 30) && position + span > DUMP_FRAMES - 40)
          wait_frame((block + 1) * DUMP_FRAMES + 700);
        else if (block >= 1 && ((block - 1) % LOG_SLOTS == 0 || (block - 1) % LOG_SLOTS >= 30) && position < 700)
          wait_frame(block * DUMP_FRAMES + 700);
        else
          return;
      end
    endtask

    static task automatic set_sentinels();
      sentinel_log = $urandom | 32'h1;
      sentinel_capture = {16'h0, 16'($urandom) | 16'h1};
      sentinel_ctrl = {24'h0, 4'($urandom), 2'b00, 2'b00};
      apb_write(A_LOG_IQ, sentinel_log);
      apb_write(A_CAPTURE, sentinel_capture);
      apb_write(A_CTRL, sentinel_ctrl);
    endtask

    static task automatic check_sentinels(input string what, input bit core_was_reset);
      apb_expect(A_LOG_IQ, sentinel_log, '1, {what, ": LOG_IQ word 0"});
      apb_expect(A_CAPTURE, sentinel_capture, '1, {what, ": CAPTURE[0] word 0"});
      apb_expect(A_CTRL, core_was_reset ? 0 : sentinel_ctrl, '1, {what, ": CTRL"});
    endtask

    // Holds one or both resets low for their minimum length, starting now.
    static task automatic pulse_resets(input reset_kind_t kind);
      fork
        if (kind != HIT_APB) begin
          drive.core_rst_n = 1'b0;
          #(core_reset_min);
          bench_state_reset();
          drive.core_rst_n = 1'b1;
        end
        if (kind != HIT_CORE) begin
          drive.apb_rst_n = 1'b0;
          apb_idle();
          #(apb_reset_min);
          drive.apb_rst_n = 1'b1;
        end
      join
    endtask

    // Sweeps one reset kind over every core half-cycle of one transfer and
    // checks that the access is performed at most once, with its own address
    // and data, and that nothing else is written.
    static task automatic reset_sweep(input reset_kind_t kind, input bit write, input logic [13:0] target,
                               input real step, input string what);
      real span;
      real offset;
      real issue;
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] seen;
      logic [31:0] rdata;
      bit error;
      bit completed;
      bit performed;
      int outcome [4];
      int points;
      string label;
      logic [31:0] width_mask;

      width_mask = (target >= A_CAPTURE) ? 32'h0000_FFFF : 32'hFFFF_FFFF;
      apb_read(target, seen);
      span = (apb_done_time - apb_issue_time) + 3.0 * apb_period + 4.0 * core_period;
      outcome = '{0, 0, 0, 0};
      points = 0;
      for (offset = 0.3; offset < span; offset += step) begin
        points++;
        label = $sformatf("%s, reset %0.1f ns into the transfer", what, offset);
        if (kind != HIT_APB)
          wait_core_ready();
        clear_of_logger(400);
        set_sentinels();
        old_value = $urandom & width_mask;
        new_value = ($urandom & width_mask) ^ old_value;
        if (new_value == 0)
          new_value = 1;
        new_value ^= old_value;
        apb_write(target, old_value);
        apb_write(GUARD_WORD, new_value ^ 32'h00FF_00FF);
        fork
          apb_transfer(write, target, new_value, rdata, error, completed);
          begin
            @(posedge apb_psel);
            issue = $realtime;
            #(offset);
            pulse_resets(kind);
          end
        join
        if (kind != HIT_APB)
          wait_core_ready();
        else
          repeat (2) @(negedge apb_clk);
        apb_read(target, seen);
        performed = write && seen === new_value;
        if (seen !== old_value && seen !== new_value)
          fail("reset", $sformatf("%s: target reads %h, neither old %h nor new %h", label, seen, old_value, new_value));
        if (!write && seen !== old_value)
          fail("reset", $sformatf("%s: a read changed the target from %h to %h", label, old_value, seen));
        if (completed && !error && write && !performed)
          fail("reset", $sformatf("%s: write completed without error but not performed", label));
        if (completed && !error && !write && rdata !== old_value)
          fail("reset", $sformatf("%s: read completed without error with %h, expected %h", label, rdata, old_value));
        if (completed && error && kind == HIT_APB)
          fail("reset", $sformatf("%s: PSLVERR after an APB reset alone", label));
        if (kind == HIT_APB && completed && write && !performed)
          fail("reset", $sformatf("%s: transfer completed before the APB reset but not performed", label));
        apb_expect(GUARD_WORD, new_value ^ 32'h00FF_00FF, '1, {label, ": previous word"});
        check_sentinels(label, kind != HIT_APB);
        apb_expect(A_ID, ID_VALUE, '1, {label, ": next access"});
        outcome[{completed && !error, performed}]++;
      end
      $display("%s: %0d reset points; no response or PSLVERR and not performed %0d, no response or PSLVERR and performed %0d, completed normally %0d",
               what, points, outcome[0], outcome[1], outcome[2] + outcome[3]);
      if (kind == HIT_CORE && outcome[2] + outcome[3] == 0)
        fail("reset", {what, ": no reset point let the transfer complete, the sweep misses the handshake"});
      if (outcome[0] + outcome[1] == 0)
        fail("reset", {what, ": no reset point hit the transfer"});
    endtask

    static task automatic test_resets();
      logic [31:0] rdata;
      bit error;
      bit completed;
      logic [31:0] seen;

      source = SRC_RANDOM;
      ref_on = 1;
      core_reset(core_reset_min);
      check = CHK_REFERENCE;
      wait_core_ready();

      // core reset alone in mid-traffic
      quiet(200);
      apb_write(A_CTRL, 32'h30);
      apb_write(A_TUNE_W, 32'h123456);
      apb_write(A_DLY_SHADOW + 14'(4 * 2), 32'h1234);
      apb_write(A_LOG_IQ + 14'(4 * 250), 32'h600D_F00D);
      wait_frame(pin_frame + $urandom_range(5, 40));
      @(negedge core_clk);
      #(core_period * 0.37);
      drive.core_rst_n = 1'b0;
      #(core_reset_min / 2.0);
      apb_transfer(1, A_DLY_SHADOW + 14'(4 * 3), 32'h5555, rdata, error, completed);
      if (!completed || !error)
        fail("reset", "write while the core is in reset did not complete with PSLVERR");
      apb_transfer(0, A_ID, 0, rdata, error, completed);
      if (!completed || !error)
        fail("reset", "read while the core is in reset did not complete with PSLVERR");
      apb_transfer(1, A_LOG_IQ + 14'(4 * 250), 32'hBAD0_BAD0, rdata, error, completed);
      if (!completed || !error)
        fail("reset", "SRAM write while the core is in reset did not complete with PSLVERR");
      @(negedge core_clk);
      bench_state_reset();
      drive.core_rst_n = 1'b1;

      // access in the first APB cycle after the core reset ends
      apb_transfer(1, A_CTRL, 32'h40, rdata, error, completed);
      if (!completed)
        fail("reset", "first access after a core reset did not complete");
      wait_core_ready();
      apb_expect(A_ID, ID_VALUE, '1, "ID after the first access after a core reset");
      apb_expect(A_CTRL, error ? 32'h0 : 32'h40, '1, "CTRL after the first access after a core reset");
      $display("first access after a core reset: %s", error ? "PSLVERR, not performed" : "performed");
      apb_expect(A_TUNE_W, 0, '1, "TUNE_W cleared by a core reset");
      apb_expect(A_DLY_SHADOW + 14'(4 * 2), 0, '1, "DLY_SHADOW[2] cleared by a core reset");
      apb_expect(A_DLY_SHADOW + 14'(4 * 3), 0, '1, "DLY_SHADOW[3] not written in reset");
      apb_expect(A_LOG_IQ + 14'(4 * 250), 32'h600D_F00D, '1, "LOG_IQ word kept through a core reset, not written in reset");
      wait_frame(4);
      if (latency_measured != LATENCY)
        fail("latency", $sformatf("latency after a core reset %0d cycles, expected %0d", latency_measured, LATENCY));

      // APB reset alone in mid-traffic: the core keeps running with its registers
      quiet(200);
      apb_write(A_CTRL, 32'h30);
      apb_write(A_AMP_THRESH, 32'h77);
      @(negedge apb_clk);
      #(apb_period * 0.21);
      drive.apb_rst_n = 1'b0;
      apb_idle();
      #(apb_reset_min + apb_period * 2.0);
      @(negedge apb_clk);
      drive.apb_rst_n = 1'b1;
      apb_transfer(0, A_CTRL, 0, rdata, error, completed);
      if (!completed || error || rdata !== 32'h30)
        fail("reset", $sformatf("first access after an APB reset: completed %0d, PSLVERR %0d, CTRL %h", completed, error, rdata));
      apb_expect(A_AMP_THRESH, 32'h77, '1, "AMP_THRESH kept through an APB reset");
      apb_write(A_AMP_THRESH, 0);
      apb_write(A_CTRL, 0);

      // each reset at its minimum length, alone and together, from a running state
      for (int kind = HIT_CORE; kind <= HIT_BOTH; kind++) begin
        quiet(200);
        @(negedge core_clk);
        #(core_period * 0.61);
        pulse_resets(reset_kind_t'(kind));
        apb_transfer(0, A_ID, 0, rdata, error, completed);
        if (!completed || (kind == HIT_APB && (error || rdata !== ID_VALUE)))
          fail("reset", $sformatf("first access after a minimum-length reset (kind %0d): completed %0d, PSLVERR %0d, data %h",
                                  kind, completed, error, rdata));
        if (kind != HIT_APB) begin
          wait_core_ready();
          apb_expect(A_ID, ID_VALUE, '1, "ID after minimum-length resets");
          apb_expect(A_STATUS, 0, '1, "STATUS after minimum-length resets");
          if (latency_measured != LATENCY)
            fail("latency", $sformatf("latency after a minimum-length reset %0d, expected %0d", latency_measured, LATENCY));
        end
      end

      // the two resets overlapping, each at its minimum length
      quiet(200);
      fork
        begin
          drive.core_rst_n = 1'b0;
          #(core_reset_min);
          bench_state_reset();
          drive.core_rst_n = 1'b1;
        end
        begin
          #(core_reset_min / 2.0);
          drive.apb_rst_n = 1'b0;
          apb_idle();
          #(apb_reset_min);
          drive.apb_rst_n = 1'b1;
        end
      join
      apb_transfer(0, A_ID, 0, rdata, error, completed);
      if (!completed || error || rdata !== ID_VALUE)
        fail("reset", $sformatf("first access after overlapping resets: completed %0d, PSLVERR %0d, data %h", completed, error, rdata));

      // a reset in each cycle of a read and of a write
      reset_sweep(HIT_CORE, 1, TARGET_LOG, core_period / 2.0 - 0.05, "core reset during a write");
      reset_sweep(HIT_CORE, 0, TARGET_LOG, core_period / 2.0 - 0.05, "core reset during a read");
      core_reset(core_reset_min);
      wait_core_ready();
      reset_sweep(HIT_APB, 1, TARGET_LOG, core_period / 2.0 - 0.05, "APB reset during a write");
      reset_sweep(HIT_APB, 0, TARGET_LOG, core_period / 2.0 - 0.05, "APB reset during a read");
      reset_sweep(HIT_BOTH, 1, TARGET_LOG, core_period / 2.0 - 0.05, "both resets during a write");
      reset_sweep(HIT_BOTH, 0, TARGET_LOG, core_period / 2.0 - 0.05, "both resets during a read");
      reset_sweep(HIT_CORE, 1, TARGET_CAPTURE, core_period - 0.05, "core reset during a partition write");
      reset_sweep(HIT_APB, 1, TARGET_CAPTURE, core_period - 0.05, "APB reset during a partition write");
    endtask

    // TEST: COLLISIONS

    static task automatic capture_command(input logic [31:0] command, output int issue_frame, output int done_frame);
      apb_write(A_CMD, command);
      issue_frame = apb_issue_frame;
      done_frame = apb_done_frame;
    endtask

    // Polls STATUS until CAPTURE_BUSY falls. Returns the issue frame of the
    // last poll that saw it high and the completion frame of the first that
    // saw it low, to be held against f0 once the contents are read.
    static task automatic wait_capture_idle(input int issue_frame, input string what,
                                            output int last_busy, output int first_idle);
      logic [31:0] status;
      apb_read(A_STATUS, status);
      if (status[0] !== 1'b1)
        fail("capture", {what, ": CAPTURE_BUSY not high right after the command"});
      last_busy = apb_issue_frame;
      do begin
        apb_read(A_STATUS, status);
        if (status[0] === 1'b1)
          last_busy = apb_issue_frame;
      end while (status[0] === 1'b1 && pin_frame < issue_frame + 2000);
      first_idle = apb_done_frame;
    endtask

    static function automatic void check_busy_span(int f0, int last_busy, int first_idle, string what);
      if (f0 < 0)
        return;
      if (last_busy > f0 + CAPTURE_WORDS + 1)
        fail("capture", $sformatf("%s: CAPTURE_BUSY high in a read from frame %0d, the capture of frames %0d to %0d ended before",
                                  what, last_busy, f0, f0 + CAPTURE_WORDS - 1));
      if (first_idle < f0 + CAPTURE_WORDS - 1)
        fail("capture", $sformatf("%s: CAPTURE_BUSY low in a read done at frame %0d, during the capture of frames %0d to %0d",
                                  what, first_idle, f0, f0 + CAPTURE_WORDS - 1));
    endfunction

    // Looks for f0 of a capture from a few words of lane 0.
    static function automatic int capture_start(logic [15:0] word0, logic [15:0] word1, int issue_frame, int done_frame);
      for (int f0 = issue_frame - 4; f0 <= done_frame + 4; f0++)
        if (word0 === 16'(lane_raw(raw_ring[f0 % RING], 0)) && word1 === 16'(lane_raw(raw_ring[(f0 + 1) % RING], 0)))
          return f0;
      return -1;
    endfunction

    static task automatic test_collisions();
      int last_busy;
      int first_idle;
      int issue_frame;
      int done_frame;
      int start;
      logic [31:0] seen;
      logic [31:0] word0;
      logic [31:0] word1;
      logic [31:0] pattern [2][LANES];
      logic [31:0] other [LANES];
      logic [31:0] software [LANES];
      logic [15:0] applied [LANES];
      bit logged_seen;
      int slot;
      int dump;
      int wins_software;
      int changes;
      int wins_loop;
      int read_done;

      source = SRC_RANDOM;
      ref_on = 1;
      core_reset(core_reset_min);
      check = CHK_REFERENCE;
      wait_core_ready();

      // capture, with a second command while busy, which is ignored
      quiet(400);
      capture_command(CMD_CAPTURE, issue_frame, done_frame);
      apb_write(A_CMD, CMD_CAPTURE);
      wait_capture_idle(issue_frame, "capture", last_busy, first_idle);
      check_capture(issue_frame, done_frame, "capture with a second command while busy", start);
      check_busy_span(start, last_busy, first_idle, "capture with a second command while busy");

      // capture against software on the capture SRAMs, and CMD bits together
      quiet(600);
      for (int l = 0; l < LANES; l++)
        apb_write(A_DLY_SHADOW + 14'(4 * l), 32'h0);
      apb_write(A_CAPTURE + 14'(16'h400 * 6 + 4 * 7), 32'h0000_1357);
      capture_command(CMD_CAPTURE | CMD_APPLY, issue_frame, done_frame);
      apb_read(A_CAPTURE + 14'(16'h400 * 3 + 4 * 100), seen);
      read_done = apb_done_frame;
      apb_write(A_CAPTURE + 14'(16'h400 * 6 + 4 * 7), 32'h0000_2468);
      apb_read(A_CAPTURE, word0);
      apb_read(A_CAPTURE + 14'h4, word1);
      start = capture_start(word0[15:0], word1[15:0], issue_frame, done_frame);
      if (start < 0)
        fail("capture", $sformatf("capture with apply in one write: no start found near frame %0d", issue_frame));
      else begin
        if (read_done < start + CAPTURE_WORDS - 2)
          fail("capture", $sformatf("software read of a capture SRAM completed at frame %0d, capture of frames %0d to %0d still running",
                                    read_done, start, start + CAPTURE_WORDS - 1));
        if (seen !== {16'h0, 16'(lane_raw(raw_ring[(start + 100) % RING], 3))})
          fail("capture", $sformatf("software read during a capture: %h, expected the captured word %h", seen,
                                    16'(lane_raw(raw_ring[(start + 100) % RING], 3))));
      end
      apb_expect(A_CAPTURE + 14'(16'h400 * 6 + 4 * 7), 32'h0000_2468, '1, "software write after a capture wins");
      for (int l = 0; l < LANES; l++)
        apb_expect(A_DLY_ACTIVE + 14'(4 * l), 0, '1, "apply with capture in one write");

      // logger against software on the log SRAMs; the start moves by three
      // frames a round so that the reads meet every cycle of the logger's burst.
      // A software access waits for all eight writes, so once one read returns
      // a logged word, every later read of the slot does.
      for (int round = 0; round < 10; round++) begin
        quiet(400);
        dump = pin_frame / DUMP_FRAMES;
        slot = dump % LOG_SLOTS;
        for (int l = 0; l < LANES; l++) begin
          pattern[0][l] = $urandom;
          pattern[1][l] = $urandom;
          apb_write(A_LOG_IQ + 14'(4 * (LANES * slot + l)), pattern[0][l]);
          apb_write(A_LOG_DELAY + 14'(4 * (LANES * slot + l)), pattern[1][l]);
        end
        logged_seen = 0;
        wait_frame((dump + 1) * DUMP_FRAMES + 2 + 3 * round);
        for (int l = 0; l < LANES; l++)
          other[l] = $urandom;
        while (pin_frame < (dump + 1) * DUMP_FRAMES + 500) begin
          for (int l = 0; l < LANES; l++) begin
            apb_read(A_LOG_IQ + 14'(4 * (LANES * slot + l)), seen);
            if (seen === ref_log_iq[slot][l])
              logged_seen = 1;
            else if (seen !== pattern[0][l] || logged_seen)
              fail("log-collision", $sformatf("dump %0d slot %0d lane %0d read %h during the pass, expected %s%h",
                                              dump, slot, l, seen,
                                              logged_seen ? "the logged " : $sformatf("%h or the logged ", pattern[0][l]),
                                              ref_log_iq[slot][l]));
          end
          apb_write(A_LOG_DELAY + 14'(4 * (LANES * ((slot + 9) % LOG_SLOTS) + 1)), other[1]);
          apb_expect(A_LOG_DELAY + 14'(4 * (LANES * ((slot + 9) % LOG_SLOTS) + 1)), other[1], '1,
                     "software word in another slot during the pass");
        end
        check_reference_slot(slot, "log after a pass with software accesses");
      end

      // STATUS changes once per pass, all fields together
      quiet(100);
      apb_write(A_AMP_THRESH, 32'hFFFF);
      ref_thresh = 16'hFFFF;
      dump = pin_frame / DUMP_FRAMES;
      wait_frame((dump + 1) * DUMP_FRAMES - 40);
      apb_read(A_STATUS, word0);
      word1 = word0;
      changes = 0;
      while (pin_frame < (dump + 1) * DUMP_FRAMES + 600) begin
        apb_read(A_STATUS, seen);
        if (seen !== word1)
          changes++;
        word1 = seen;
      end
      if (changes != 1 || word1[31:16] != word0[31:16] + 16'd1 || word1[15:8] != 8'hFF || word1[3] != 1'b1)
        fail("status", $sformatf("STATUS over a pass with every lane weak: %h before, %h after, %0d changes",
                                 word0, word1, changes));
      apb_write(A_AMP_THRESH, 32'h0);
      ref_thresh = 0;

      // loop against software on the shadow delays, and the automatic apply
      check = CHK_NONE;
      quiet(200);
      ref_shift = 0;
      ref_thresh = 0;
      apb_write(A_LOOP_G, 32'h0400);
      apb_write(A_AMP_THRESH, 32'h0);
      apb_write(A_CMD, CMD_TUNE);
      ref_commit(24'h0, 16'h0400);
      dump = pin_frame / DUMP_FRAMES;
      wait_frame((dump + 1) * DUMP_FRAMES + 600);
      apb_expect(A_LOOP_G_ACTIVE, 32'h0400, '1, "LOOP_G_ACTIVE after the commit");
      apb_expect(A_TUNE_W_ACTIVE, 32'h0, '1, "TUNE_W_ACTIVE after a commit of zero");
      wins_software = 0;
      wins_loop = 0;
      for (int round = 0; round < 6; round++) begin
        quiet(200);
        apb_write(A_CTRL, 32'h01);
        ref_loop_en = 1;
        dump = pin_frame / DUMP_FRAMES;
        for (int l = 0; l < LANES; l++)
          software[l] = {16'h0, 16'($urandom)};
        wait_frame((dump + 1) * DUMP_FRAMES + 10 + 45 * round);
        for (int l = 1; l < LANES; l++)
          apb_write(A_DLY_SHADOW + 14'(4 * l), software[l]);
        wait_frame((dump + 1) * DUMP_FRAMES + 600);
        for (int l = 1; l < LANES; l++) begin
          apb_read(A_DLY_SHADOW + 14'(4 * l), seen);
          if (seen === software[l])
            wins_software++;
          else if (seen === {16'h0, ref_shadow[l]})
            wins_loop++;
          else
            fail("shadow-collision", $sformatf("dump %0d lane %0d: shadow %h, expected software %h or loop %h",
                                               dump, l, seen, software[l], ref_shadow[l]));
          ref_shadow[l] = seen[15:0];
          applied[l] = seen[15:0];
        end
        applied[0] = ref_shadow[0];
        for (int l = 0; l < LANES; l++)
          apb_expect(A_DLY_ACTIVE + 14'(4 * l), {16'h0, applied[l]}, '1, "automatic apply after a pass with software writes");
      end
      $display("loop against software on the shadows: software last %0d, loop last %0d", wins_software, wins_loop);

      // hold set during a pass: that pass finishes and applies, the next is held
      quiet(300);
      for (int l = 1; l < LANES; l++) begin
        software[l] = {16'h0, 16'($urandom)};
        apb_write(A_DLY_SHADOW + 14'(4 * l), software[l]);
        ref_shadow[l] = software[l][15:0];
      end
      dump = pin_frame / DUMP_FRAMES;
      wait_frame((dump + 1) * DUMP_FRAMES + 20);
      apb_write(A_CTRL, 32'h03);
      ref_hold = 1;
      wait_frame((dump + 1) * DUMP_FRAMES + 600);
      apb_expect(A_STATUS, 0, 32'h0000_0004, "STATUS.HOLD_ACTIVE after a pass that sampled hold low");
      for (int l = 0; l < LANES; l++) begin
        apb_expect(A_DLY_SHADOW + 14'(4 * l), {16'h0, ref_shadow[l]}, '1, "shadow after the pass running when hold was set");
        apb_expect(A_DLY_ACTIVE + 14'(4 * l), {16'h0, ref_shadow[l]}, '1, "apply of the pass running when hold was set");
        applied[l] = ref_shadow[l];
      end
      for (int l = 1; l < LANES; l++) begin
        software[l] = {16'h0, 16'($urandom)};
        apb_write(A_DLY_SHADOW + 14'(4 * l), software[l]);
        ref_shadow[l] = software[l][15:0];
      end
      wait_frame((dump + 2) * DUMP_FRAMES + 600);
      apb_expect(A_STATUS, 32'h0000_0004, 32'h0000_0004, "STATUS.HOLD_ACTIVE after a held pass");
      for (int l = 0; l < LANES; l++) begin
        apb_expect(A_DLY_SHADOW + 14'(4 * l), {16'h0, ref_shadow[l]}, '1, "shadow after a held pass");
        apb_expect(A_DLY_ACTIVE + 14'(4 * l), {16'h0, applied[l]}, '1, "no automatic apply after a held pass");
      end
      apb_write(A_CMD, CMD_APPLY);
      for (int l = 0; l < LANES; l++)
        apb_expect(A_DLY_ACTIVE + 14'(4 * l), {16'h0, ref_shadow[l]}, '1, "software apply while held");

      // software apply in the cycles around the automatic apply
      quiet(200);
      apb_write(A_CTRL, 32'h01);
      ref_hold = 0;
      for (int round = 0; round < 4; round++) begin
        dump = pin_frame / DUMP_FRAMES;
        wait_frame((dump + 1) * DUMP_FRAMES + APPLY_LAG - 12 + 4 * round);
        apb_write(A_CMD, CMD_APPLY);
        wait_frame((dump + 1) * DUMP_FRAMES + 600);
        for (int l = 0; l < LANES; l++)
          apb_expect(A_DLY_ACTIVE + 14'(4 * l), {16'h0, ref_shadow[l]}, '1, "software and automatic apply together");
      end
      apb_write(A_CTRL, 32'h00);
      ref_loop_en = 0;
    endtask

    // TEST: NCO TABLE, FARROW RANGE AND A RESET IN TEST MODE

    // Stops the core clock high, resets the core from the pin in test mode,
    // and starts the clock again with frame 0 at the pins.
    static task automatic test_mode_reset(input real low_ns);
      @(posedge core_clk);
      core_clock_on = 0;
      #(core_period);
      drive.test_mode = 1'b1;
      #(core_period);
      drive.core_rst_n = 1'b0;
      #(low_ns);
      bench_state_reset();
      sync_edges = 0;
      pin_frame = NOT_RUNNING;
      drive.core_rst_n = 1'b1;
      #(core_period);
      core_clock_on = 1;
    endtask

    static task automatic test_datapath();
      int largest;
      int block;
      int magnitude;

      // a tone at W_TABLE, which steps every lane's table index by one a frame
      source = SRC_TONE;
      tone_word = W_TABLE;
      tone_phase = 0.0;
      ref_on = 1;
      core_reset(core_reset_min);
      check = CHK_REFERENCE;
      wait_core_ready();
      apb_write(A_TUNE_W, {8'h0, W_TABLE});
      apb_write(A_LOOP_G, 32'h0100);
      apb_write(A_CMD, CMD_TUNE);
      ref_commit(W_TABLE, 16'h0100);
      apb_expect(A_STATUS, 32'h2, 32'h2, "TUNE_PENDING before the dump");
      wait_frame(DUMP_FRAMES + 600);
      apb_expect(A_TUNE_W_ACTIVE, {8'h0, W_TABLE}, '1, "TUNE_W_ACTIVE after the dump");
      apb_expect(A_LOOP_G_ACTIVE, 32'h0100, '1, "LOOP_G_ACTIVE after the dump");
      apb_expect(A_STATUS, 0, 32'h2, "TUNE_PENDING after the dump");

      // the sums of block 1, taken with W_TABLE, reach the notch at frame
      // 2056, which must then take the tone out
      wait_frame(2 * DUMP_FRAMES + NOTCH_LAG + LATENCY + 8);
      largest = 0;
      while (pin_frame < 3 * DUMP_FRAMES) begin
        @(negedge core_clk);
        for (int l = 0; l < LANES; l++) begin
          magnitude = int'($signed(cor[l]));
          if (magnitude < 0)
            magnitude = -magnitude;
          if (magnitude > largest)
            largest = magnitude;
        end
      end
      $display("notch residue with the tone at the table word: %0d", largest);
      if (largest > NOTCH_RESIDUE)
        fail("notch", $sformatf("largest output %0d with the pilot tone alone, expected at most %0d",
                                largest, NOTCH_RESIDUE));
      for (int slot = 0; slot < 3; slot++)
        check_reference_slot(slot, "tone at the table word");

      // h[0] of -2 or just under +2 on every tap gives y of about -2 or +2
      // times the sum of the taps, which leaves 14 bits at both ends for large
      // random samples, whatever the sign of the pilot left in them
      source = SRC_RANDOM;
      check = CHK_NONE;
      for (int p = 0; p < 4; p++)
        for (int t = 0; t < taps; t++) begin
          bench_coef[p][0][t] = (p % 2 == 0) ? -32768 : 32767;
          apb_write(A_COEF + 14'(16'h100 * p + 4 * t), 32'(bench_coef[p][0][t]) & 32'hFFFF);
        end
      wait_frame(apb_done_frame + LATENCY + 4);
      saturated_high = 0;
      saturated_low = 0;
      check = CHK_REFERENCE;
      wait_frame(pin_frame + 400);
      check = CHK_NONE;
      $display("Farrow outputs at the range ends: %0d high, %0d low", saturated_high, saturated_low);
      if (saturated_high == 0 || saturated_low == 0)
        fail("farrow", "the coefficients did not drive the outputs to both ends of the range");
      reset_coefficients();
      for (int p = 0; p < 4; p++)
        for (int t = 0; t < taps; t++)
          apb_write(A_COEF + 14'(16'h100 * p + 4 * t), 32'(bench_coef[p][0][t]));
      wait_frame(apb_done_frame + LATENCY + 4);
      check = CHK_REFERENCE;

      // A reset in test mode with the clock stopped mid-block, where every
      // NCO phase is far from zero. The first frames carry the tone's peak.
      block = pin_frame / DUMP_FRAMES + 1;
      wait_frame(block * DUMP_FRAMES + DUMP_FRAMES / 2);
      source = SRC_TONE;
      test_mode_reset(core_reset_min);
      wait_frame(LATENCY + 4);
      if (latency_measured != LATENCY)
        fail("latency", $sformatf("latency after a reset in test mode %0d cycles, expected %0d", latency_measured, LATENCY));
      wait_core_ready();
      apb_expect(A_TUNE_W_ACTIVE, 0, '1, "TUNE_W_ACTIVE after a reset in test mode");
      check_reference_slot(0, "first dump after a reset in test mode");
      wait_frame(DUMP_FRAMES + 800);
      check_dump_counters("after a reset in test mode");
    endtask

    // TEST: TUNING COMMIT AGAINST THE DUMP

    static task automatic test_commit_sweep();
      localparam int POINTS = 14;
      localparam int COMMIT_FIRST = -18;
      int issue;
      int done;
      logic [23:0] word_now;
      logic [23:0] word_next;
      logic [31:0] active_after;
      logic [31:0] status_after;
      logic [31:0] seen;
      logic [23:0] block_word [64];
      int dump;
      int at_dump [2];
      int amp;
      int big;

      check = CHK_NONE;
      source = SRC_TONE;
      tone_word = W_HIGH;
      ref_on = 0;
      core_reset(core_reset_min);
      wait_core_ready();
      foreach (block_word[b])
        block_word[b] = 'x;
      big = int'(1.6468 * 1023.5 * tone_amplitude / 256.0);
      apb_write(A_TUNE_W, W_HIGH);
      apb_write(A_CMD, CMD_TUNE);
      word_now = W_HIGH;
      block_word[1] = W_HIGH;
      at_dump = '{0, 0};
      for (int point = 0; point < POINTS; point++) begin
        dump = 2 + 2 * point;
        word_next = (point % 2 == 0) ? W_LOW : W_HIGH;
        wait_frame(dump * DUMP_FRAMES + 600);
        block_word[dump] = word_now;
        apb_write(A_TUNE_W, word_next);
        wait_frame((dump + 1) * DUMP_FRAMES + COMMIT_FIRST + point);
        apb_write(A_CMD, CMD_TUNE);
        issue = apb_issue_frame - (dump + 1) * DUMP_FRAMES;
        done = apb_done_frame - (dump + 1) * DUMP_FRAMES;
        wait_frame((dump + 1) * DUMP_FRAMES + 600);
        apb_read(A_TUNE_W_ACTIVE, active_after);
        apb_read(A_STATUS, status_after);
        $display("commit %0d: CMD.TUNE from frame %0d to %0d relative to the dump, %s", point, issue, done,
                 (active_after[23:0] === word_next) ? "taken at that dump" : "taken at the following dump");
        if (active_after[23:0] === word_next) begin
          at_dump[0]++;
          if (status_after[1] !== 1'b0)
            fail("commit", $sformatf("point %0d: TUNE_W_ACTIVE changed at dump %0d but TUNE_PENDING is high", point, dump));
          block_word[dump + 1] = word_next;
        end else begin
          at_dump[1]++;
          if (active_after[23:0] !== word_now || status_after[1] !== 1'b1)
            fail("commit", $sformatf("point %0d: after dump %0d TUNE_W_ACTIVE %h, TUNE_PENDING %0d; expected %h with pending or %h",
                                     point, dump, active_after, status_after[1], word_now, word_next));
          block_word[dump + 1] = word_now;
          wait_frame((dump + 2) * DUMP_FRAMES + 560);
          apb_expect(A_TUNE_W_ACTIVE, {8'h0, word_next}, '1, "commit taken at the following dump");
          apb_expect(A_STATUS, 0, 32'h2, "TUNE_PENDING after the following dump");
        end
        word_now = word_next;

        // amplitude of the blocks logged so far: large only where the
        // partitions demodulated with the tone's word
        for (int b = dump - 1; b <= dump; b++) begin
          if ($isunknown(block_word[b]))
            continue;
          for (int l = 0; l < LANES; l++) begin
            apb_read(A_LOG_DELAY + 14'(4 * (LANES * (b % LOG_SLOTS) + l)), seen);
            amp = int'(seen[31:16]);
            if (block_word[b] == W_HIGH && amp < big / 2)
              fail("commit", $sformatf("block %0d lane %0d: amplitude %0d with the tone's word active in the top, expected about %0d",
                                       b, l, amp, big));
            if (block_word[b] != W_HIGH && amp > big / 10)
              fail("commit", $sformatf("block %0d lane %0d: amplitude %0d with the other word active in the top, expected near 0",
                                       b, l, amp));
          end
        end
      end
      $display("tuning commits near a dump: %0d taken at that dump, %0d at the following one", at_dump[0], at_dump[1]);
      if (at_dump[0] == 0 || at_dump[1] == 0)
        fail("commit", "the commit sweep did not reach both sides of the dump");
    endtask

  endclass

  // TEST: ENTRY

  string test_name;
  real   watchdog_us;

  initial begin : watchdog
    #1;
    #(watchdog_us * 1000.0);
    $display("ERROR [watchdog] test %s did not finish within %0.0f us", test_name, watchdog_us);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin : main
    real period;
    if ($value$plusargs("period_ns=%f", period))
      core_period = period;
    if ($value$plusargs("apb_period_ns=%f", period))
      apb_period = period;
    if ($value$plusargs("cases=%s", cases_folder))
      $display("cases from %s", cases_folder);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    core_reset_min = 4.0 * core_period + 4.0 * apb_period;
    apb_reset_min = 4.0 * core_period + 4.0 * apb_period;
    watchdog_us = (test_name == "registers" || test_name == "resets") ? 5000.0 : 2000.0;
    init_tables();
    reset_coefficients();
    procedures::drive = controls;

    controls.core_rst_n = 1'b1;
    controls.apb_rst_n = 1'b1;
    scan_en = 1'b0;
    controls.test_mode = 1'b0;
    procedures::apb_idle();
    valid_edge = -1;
    for (int l = 0; l < LANES; l++)
      adc[l] = 12'($urandom);
    fbus_in = {$urandom, $urandom, $urandom, $urandom};
    fbus_in_valid = 1'($urandom);
    scan_in = 8'($urandom);

    fork
      forever begin
        #(core_period / 2.0);
        if (core_clock_on || !core_clk)
          core_clk = ~core_clk;
      end
      begin
        #(apb_phase);
        forever #(apb_period / 2.0) apb_clk = ~apb_clk;
      end
    join_none

    // start from whatever state the registers hold, then reset both domains
    repeat ($urandom_range(2, 9)) @(posedge core_clk);
    #(core_period / 3.0);
    controls.core_rst_n = 1'b0;
    controls.apb_rst_n = 1'b0;
    #(core_reset_min + apb_period * $urandom_range(0, 3));
    @(negedge apb_clk);
    controls.apb_rst_n = 1'b1;
    procedures::bench_state_reset();
    @(negedge core_clk);
    controls.core_rst_n = 1'b1;

    $display("test %s: core_clk %0.3f ns, apb_clk %0.3f ns", test_name, core_period, apb_period);
    procedures::read_taps();
    case (test_name)
      "workload":
        procedures::test_workload();
      "skew": begin
        procedures::run_case("weak_lane");
        procedures::run_case("weak_lane0");
      end
      "lane0": begin
        procedures::run_case("lane0_delay");
        procedures::run_case("range_end");
      end
      "apply": begin
        procedures::run_case("sign_flip");
        procedures::run_case("coef_apply");
      end
      "tune": begin
        procedures::run_case("tune_change");
        procedures::test_commit_sweep();
        procedures::test_datapath();
      end
      "registers":
        procedures::test_registers();
      "resets":
        procedures::test_resets();
      "collisions":
        procedures::test_collisions();
      default: begin
        string single;
        if ($value$plusargs("case=%s", single))
          procedures::run_case(single);
        else
          fail("bench", {"unknown test ", test_name});
      end
    endcase

    $display("FIGURE cycles %0d", cycles);
    $display("test %s: %0d APB transfers, %0d errors", test_name, apb_transfers, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
