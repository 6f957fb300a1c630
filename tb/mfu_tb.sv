module mfu_tb;

  localparam int MODEL_LINES = 32768;
  localparam int RESULT_LINES = 8192;
  localparam int FAILURES_SHOWN = 20;
  localparam int APB_WAIT_LIMIT = 400;
  localparam int PROGRESS_LIMIT = 10000;
  localparam int MACROS = 8;

  // register map
  localparam logic [11:0] ID_REGISTER = 12'h000;
  localparam logic [11:0] CONTROL_REGISTER = 12'h004;
  localparam logic [11:0] STATUS_REGISTER = 12'h008;
  localparam logic [11:0] STICKY_REGISTER = 12'h00c;
  localparam logic [11:0] MODEL_COUNT_REGISTER = 12'h010;
  localparam logic [11:0] ERROR_COUNT_REGISTER = 12'h014;
  localparam logic [11:0] MODEL_INTERVAL_REGISTER = 12'h018;
  localparam logic [11:0] STALL_COUNT_REGISTER = 12'h01c;
  localparam logic [11:0] DEBUG_ADDRESS_REGISTER = 12'h020;
  localparam logic [11:0] DEBUG_DATA_REGISTER = 12'h024;
  localparam logic [11:0] FETCH_CYCLES_REGISTER = 12'h028;

  // STATUS bits
  localparam int CORE_IN_RESET = 0;
  localparam int BUSY = 1;
  localparam int SATURATION_LEVEL = 2;
  localparam int FRAME_ERROR_LEVEL = 4;
  localparam int CONFIGURATION_PENDING = 5;

  // result status word
  localparam int STATUS_PIVOT = 11;
  localparam int STATUS_SATURATION = 12;

  // minimum reset lengths
  localparam real CORE_RESET_NS = 100.0;
  localparam real APB_RESET_NS = 100.0;
  localparam real TLM_RESET_NS = 50.0;

  // result-out ready patterns
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_LOW = 2;
  localparam int READY_HOLD_FIRST = 3;

  logic core_clk = 0;
  logic core_rst_n = 1;
  logic model_valid = 0;
  logic model_ready;
  logic model_last = 0;
  logic [63:0] model_data = '0;
  logic result_valid;
  logic result_ready = 0;
  logic result_last;
  logic [31:0] result_data;
  logic apb_pclk = 0;
  logic apb_presetn = 1;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic tlm_clk = 0;
  logic tlm_rst_n = 1;
  logic tlm_in_valid = 0;
  logic [127:0] tlm_in_data = '0;
  logic tlm_out_valid;
  logic [127:0] tlm_out_data;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [9:0] scan_in = '0;
  logic [9:0] scan_out;

  mfu dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .model_valid(model_valid),
    .model_ready(model_ready),
    .model_last(model_last),
    .model_data(model_data),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_last(result_last),
    .result_data(result_data),
    .apb_pclk(apb_pclk),
    .apb_presetn(apb_presetn),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .tlm_clk(tlm_clk),
    .tlm_rst_n(tlm_rst_n),
    .tlm_in_valid(tlm_in_valid),
    .tlm_in_data(tlm_in_data),
    .tlm_out_valid(tlm_out_valid),
    .tlm_out_data(tlm_out_data),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  string test_name = "workload";
  int seed = 1;
  real core_period = 12.5;
  real apb_period = 25.0;
  real tlm_period = 16.0;
  real apb_phase = 3.1;
  real tlm_phase = 5.3;
  real watchdog_us = 2000.0;
  int failures = 0;
  bit finished = 0;
  bit checks_on = 0;
  bit tlm_checks_on = 0;
  int lanes = 0;
  logic [31:0] id_value = '0;
  int max_fetch_cycles = 0;

  function automatic void fail(input string message);
    if (finished)
      return;
    failures++;
    if (failures <= FAILURES_SHOWN)
      $display("BENCH FAIL at %0.1f ns: %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    if (failures > FAILURES_SHOWN)
      $display("%0d further failures not shown", failures - FAILURES_SHOWN);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed in test %s", failures, test_name);
    $finish;
  endtask

  // a run that has gone wrong ends early
  always @(posedge core_clk)
    if (failures > 100)
      finish_run();

  task automatic give_up(input string message);
    fail(message);
    finish_run();
  endtask

  // cycle counters, read before the edge's updates
  longint core_cycle = 0;
  longint apb_cycle = 0;
  longint tlm_cycle = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  always @(posedge apb_pclk)
    apb_cycle <= apb_cycle + 1;

  always @(posedge tlm_clk)
    tlm_cycle <= tlm_cycle + 1;

  // test vectors
  logic [67:0] model_lines [MODEL_LINES];
  logic [35:0] result_lines [RESULT_LINES];
  logic [64:0] model_beats[$];
  logic [32:0] result_beats[$];
  int frame_model_first[$];
  int frame_model_length[$];
  int frame_result_first[$];
  int frame_result_length[$];
  int frame_number[$];
  string frame_case[$];

  task automatic load_case(input string name, output int first_frame, output int frames);
    string model_file;
    string result_file;
    int handle;
    int beats;
    int model_frames;
    int result_frames;
    bit ended;

    model_file = {"tests/cases/", name, ".model.hex"};
    result_file = {"tests/cases/", name, ".result.hex"};
    first_frame = frame_model_first.size();
    frames = 0;
    handle = $fopen(model_file, "r");
    if (handle == 0)
      give_up({"cannot open ", model_file});
    $fclose(handle);
    handle = $fopen(result_file, "r");
    if (handle == 0)
      give_up({"cannot open ", result_file});
    $fclose(handle);
    $readmemh(model_file, model_lines);
    $readmemh(result_file, result_lines);

    beats = 0;
    model_frames = 0;
    ended = 0;
    for (int line = 0; line < MODEL_LINES; line++) begin
      if (model_lines[line][65]) begin
        ended = 1;
        break;
      end
      model_beats.push_back(model_lines[line][64:0]);
      beats++;
      if (model_lines[line][64]) begin
        frame_model_first.push_back(model_beats.size() - beats);
        frame_model_length.push_back(beats);
        frame_number.push_back(model_frames);
        frame_case.push_back(name);
        model_frames++;
        beats = 0;
      end
    end
    if (!ended || beats != 0)
      give_up({model_file, " has no end marker or ends inside a frame"});

    beats = 0;
    result_frames = 0;
    ended = 0;
    for (int line = 0; line < RESULT_LINES; line++) begin
      if (result_lines[line][33]) begin
        ended = 1;
        break;
      end
      result_beats.push_back(result_lines[line][32:0]);
      beats++;
      if (result_lines[line][32]) begin
        frame_result_first.push_back(result_beats.size() - beats);
        frame_result_length.push_back(beats);
        result_frames++;
        beats = 0;
      end
    end
    if (!ended || beats != 0)
      give_up({result_file, " has no end marker or ends inside a frame"});
    if (model_frames != result_frames || model_frames == 0)
      give_up($sformatf("case %s has %0d model frames and %0d result frames", name, model_frames, result_frames));
    frames = model_frames;
  endtask

  function automatic int frame_joints(input int frame);
    logic [64:0] header;
    header = model_beats[frame_model_first[frame]];
    return int'(header[4:0]);
  endfunction

  function automatic logic [31:0] frame_status(input int frame);
    logic [32:0] word;
    word = result_beats[frame_result_first[frame]];
    return word[31:0];
  endfunction

  function automatic bit frame_dropped(input int frame);
    logic [31:0] status;
    status = frame_status(frame);
    return status[10:8] != 0;
  endfunction

  function automatic bit frame_clean(input int frame);
    logic [31:0] status;
    status = frame_status(frame);
    return status[12:8] == 0;
  endfunction

  // STICKY bits that a frame sets
  function automatic logic [2:0] frame_flags(input int frame);
    logic [31:0] status;
    status = frame_status(frame);
    return {status[10:8] != 0, status[STATUS_PIVOT], status[STATUS_SATURATION]};
  endfunction

  function automatic logic [23:0] frame_value(input int frame, input int beat, input int half);
    logic [64:0] word;
    word = model_beats[frame_model_first[frame] + beat];
    return half ? word[55:32] : word[23:0];
  endfunction

  function automatic int frame_parent(input int frame, input int joint);
    logic [64:0] word;
    word = model_beats[frame_model_first[frame] + 1 + 12 * (joint - 1)];
    return int'(word[4:0]);
  endfunction

  function automatic string frame_name(input int frame);
    return $sformatf("%s frame %0d", frame_case[frame], frame_number[frame]);
  endfunction

  // model-in source
  logic [64:0] source_queue[$];
  int source_gap_percent = 0;
  bit source_junk = 0;
  longint model_beats_moved = 0;
  longint model_frames_moved = 0;
  longint last_progress_cycle = 0;

  function automatic bit source_offers();
    if (source_queue.size() == 0)
      return 0;
    return $urandom_range(99) >= source_gap_percent;
  endfunction

  always @(posedge core_clk) begin
    if (model_valid && model_ready) begin
      if (source_queue.size() > 0)
        void'(source_queue.pop_front());
      model_beats_moved <= model_beats_moved + 1;
      if (model_last)
        model_frames_moved <= model_frames_moved + 1;
      last_progress_cycle <= core_cycle;
    end
    if (source_junk && source_queue.size() < 4)
      source_queue.push_back({$urandom_range(15) == 0, $urandom, $urandom});
    if (!model_valid || model_ready) begin
      if (source_offers()) begin
        model_valid <= 1;
        model_last <= source_queue[0][64];
        model_data <= source_queue[0][63:0];
      end else begin
        model_valid <= 0;
      end
    end
  end

  // put the head beat on the port now, between edges
  task automatic source_present();
    if (source_queue.size() > 0) begin
      model_valid <= 1;
      model_last <= source_queue[0][64];
      model_data <= source_queue[0][63:0];
    end
  endtask

  // result-out sink
  logic [32:0] expect_queue[$];
  int expect_frame[$];
  int expect_beat[$];
  bit sink_check = 1;
  int sink_mode = READY_HIGH;
  int sink_gap_percent = 0;
  int sink_hold_cycles = 48;
  int sink_hold_count = 0;
  int sink_beat_in_frame = 0;
  int core_reset_epoch = 0;
  int results_since_reset = 0;
  int errors_since_reset = 0;
  longint stalls_since_reset = 0;
  longint result_last_cycles[$];
  bit hold_pending = 0;
  int hold_epoch = 0;
  logic [32:0] hold_beat = '0;

  always @(posedge core_clk) begin
    bit moved;
    bit next_first;

    moved = core_rst_n && result_valid && result_ready;
    if (checks_on && !core_rst_n && (model_ready || result_valid))
      fail($sformatf("model_ready %b result_valid %b during core reset", model_ready, result_valid));

    if (checks_on && core_rst_n && hold_pending && hold_epoch == core_reset_epoch)
      if (!result_valid || {result_last, result_data} != hold_beat)
        fail("a result beat changed or vanished before it moved");
    hold_pending = core_rst_n && result_valid && !result_ready;
    hold_epoch = core_reset_epoch;
    hold_beat = {result_last, result_data};

    if (moved) begin
      if (sink_check) begin
        if (expect_queue.size() == 0) begin
          fail($sformatf("unexpected result beat last %b data %08h", result_last, result_data));
        end else begin
          if ({result_last, result_data} != expect_queue[0])
            fail($sformatf("%s beat %0d: got last %b data %08h, expected last %b data %08h",
                           frame_name(expect_frame[0]), expect_beat[0], result_last, result_data,
                           expect_queue[0][32], expect_queue[0][31:0]));
          void'(expect_queue.pop_front());
          void'(expect_frame.pop_front());
          void'(expect_beat.pop_front());
        end
      end
      if (sink_beat_in_frame == 0 && result_data[10:8] != 0)
        errors_since_reset <= errors_since_reset + 1;
      if (result_last) begin
        sink_beat_in_frame <= 0;
        results_since_reset <= results_since_reset + 1;
        result_last_cycles.push_back(core_cycle);
      end else begin
        sink_beat_in_frame <= sink_beat_in_frame + 1;
      end
      last_progress_cycle <= core_cycle;
    end
    if (core_rst_n && result_valid && !result_ready)
      stalls_since_reset <= stalls_since_reset + 1;

    next_first = moved ? result_last : (sink_beat_in_frame == 0);
    case (sink_mode)
      READY_HIGH: result_ready <= 1;
      READY_LOW: result_ready <= 0;
      READY_RANDOM: result_ready <= $urandom_range(99) >= sink_gap_percent;
      default: begin
        if (!next_first || moved) begin
          sink_hold_count = 0;
          result_ready <= !next_first;
        end else begin
          if (result_valid)
            sink_hold_count++;
          result_ready <= sink_hold_count >= sink_hold_cycles;
        end
      end
    endcase
  end

  function automatic void queue_frame(input int frame);
    for (int beat = 0; beat < frame_model_length[frame]; beat++)
      source_queue.push_back(model_beats[frame_model_first[frame] + beat]);
    for (int beat = 0; beat < frame_result_length[frame]; beat++) begin
      expect_queue.push_back(result_beats[frame_result_first[frame] + beat]);
      expect_frame.push_back(frame);
      expect_beat.push_back(beat);
    end
  endfunction

  task automatic wait_results();
    last_progress_cycle <= core_cycle;
    @(posedge core_clk);
    while (source_queue.size() != 0 || expect_queue.size() != 0) begin
      @(posedge core_clk);
      if (core_cycle - last_progress_cycle > PROGRESS_LIMIT)
        give_up($sformatf("no beat moved for %0d cycles, %0d model beats and %0d result beats outstanding",
                          PROGRESS_LIMIT, source_queue.size(), expect_queue.size()));
    end
    repeat (4) @(posedge core_clk);
  endtask

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // telemetry driver and reference pipe
  bit tlm_random = 1;
  int tlm_valid_percent = 60;
  logic tlm_reset_stage1 = 0;
  logic tlm_reset_stage2 = 0;
  logic reference_valid1 = 0;
  logic reference_valid2 = 0;
  logic [127:0] reference_data1 = '0;
  logic [127:0] reference_data2 = '0;
  int tlm_mismatches = 0;

  always @(posedge tlm_clk)
    if (tlm_random) begin
      tlm_in_valid <= $urandom_range(99) < tlm_valid_percent;
      tlm_in_data <= {$urandom, $urandom, $urandom, $urandom};
    end

  always @(posedge tlm_clk or negedge tlm_rst_n)
    if (!tlm_rst_n) begin
      tlm_reset_stage1 <= 0;
      tlm_reset_stage2 <= 0;
    end else begin
      tlm_reset_stage1 <= 1;
      tlm_reset_stage2 <= tlm_reset_stage1;
    end

  always @(posedge tlm_clk or negedge tlm_reset_stage2)
    if (!tlm_reset_stage2) begin
      reference_valid1 <= 0;
      reference_valid2 <= 0;
    end else begin
      reference_valid1 <= tlm_in_valid;
      reference_valid2 <= reference_valid1;
    end

  always @(posedge tlm_clk) begin
    reference_data1 <= tlm_in_data;
    reference_data2 <= reference_data1;
  end

  always @(negedge tlm_clk)
    if (tlm_checks_on)
      if (tlm_out_valid != reference_valid2 || (reference_valid2 && tlm_out_data != reference_data2)) begin
        tlm_mismatches++;
        if (tlm_mismatches <= 3)
          fail($sformatf("telemetry out valid %b data %032h, expected valid %b data %032h",
                         tlm_out_valid, tlm_out_data, reference_valid2, reference_data2));
      end

  // APB master, one access at a time
  bit apb_request = 0;
  bit apb_request_write = 0;
  bit apb_request_now = 0;
  logic [11:0] apb_request_address = '0;
  logic [31:0] apb_request_data = '0;
  logic [31:0] apb_reply_data = '0;
  bit apb_reply_error = 0;
  bit apb_reply_aborted = 0;
  int apb_reply_waits = 0;
  longint apb_reply_cycle = 0;

  always begin
    wait (apb_request);
    apb_reply_data = '0;
    apb_reply_error = 0;
    apb_reply_aborted = 0;
    apb_reply_waits = 0;
    if (!apb_request_now)
      @(posedge apb_pclk);
    if (!apb_presetn) begin
      apb_reply_aborted = 1;
    end else begin
      apb_psel <= 1;
      apb_penable <= 0;
      apb_pwrite <= apb_request_write;
      apb_paddr <= apb_request_address;
      apb_pwdata <= apb_request_data;
      @(posedge apb_pclk or negedge apb_presetn);
      if (!apb_presetn) begin
        apb_reply_aborted = 1;
      end else begin
        apb_penable <= 1;
        forever begin
          @(posedge apb_pclk or negedge apb_presetn);
          if (!apb_presetn) begin
            apb_reply_aborted = 1;
            break;
          end
          if (apb_pready)
            break;
          apb_reply_waits++;
          if (apb_reply_waits >= APB_WAIT_LIMIT) begin
            fail($sformatf("APB access to 0x%03h hung", apb_request_address));
            apb_reply_aborted = 1;
            break;
          end
        end
        apb_reply_data = apb_prdata;
        apb_reply_error = apb_pslverr;
        apb_reply_cycle = apb_cycle;
      end
    end
    apb_psel <= 0;
    apb_penable <= 0;
    apb_request = 0;
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data, input bit now);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_data = data;
    apb_request_now = now;
    apb_request = 1;
    wait (!apb_request);
    if (apb_reply_waits >= APB_WAIT_LIMIT)
      finish_run();
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] value);
    apb_access(0, address, '0, 0);
    value = apb_reply_data;
    if (apb_reply_aborted)
      fail($sformatf("read of 0x%03h was cut by the APB reset", address));
    else if (apb_reply_error)
      fail($sformatf("read of 0x%03h ended with pslverr", address));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] value);
    apb_access(1, address, value, 0);
    if (apb_reply_aborted)
      fail($sformatf("write of 0x%03h was cut by the APB reset", address));
    else if (apb_reply_error)
      fail($sformatf("write of 0x%03h ended with pslverr", address));
  endtask

  task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                input string name);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s reads %08h, expected %08h under mask %08h", name, value, expected, mask));
  endtask

  task automatic wait_core_configured();
    logic [31:0] status;
    int polls;
    polls = 0;
    status = '1;
    while ((status[CORE_IN_RESET] || status[CONFIGURATION_PENDING]) && polls < 100) begin
      read_register(STATUS_REGISTER, status);
      polls++;
    end
    if (status[CORE_IN_RESET] || status[CONFIGURATION_PENDING])
      give_up($sformatf("STATUS stays %08h after a reset", status));
  endtask

  task automatic check_counters();
    logic [31:0] interval;
    wait_core_cycles(16);
    check_register(MODEL_COUNT_REGISTER, results_since_reset, '1, "MODEL_COUNT");
    check_register(ERROR_COUNT_REGISTER, errors_since_reset, '1, "ERROR_COUNT");
    check_register(STALL_COUNT_REGISTER, stalls_since_reset, '1, "STALL_COUNT");
    if (result_last_cycles.size() >= 2) begin
      interval = result_last_cycles[$] - result_last_cycles[$ - 1];
      check_register(MODEL_INTERVAL_REGISTER, interval, '1, "MODEL_INTERVAL");
    end
  endtask

  task automatic read_id();
    read_register(ID_REGISTER, id_value);
    lanes = int'(id_value[15:8]);
    if (id_value[31:16] != 16'h4d46 || id_value[7:0] != 8'h01 || lanes < 6 || lanes > 10)
      fail($sformatf("ID reads %08h", id_value));
  endtask

  // debug reads
  task automatic debug_read(input int macro, input int word, output logic [31:0] data);
    logic [31:0] cycles;
    write_register(DEBUG_ADDRESS_REGISTER, {21'b0, macro[2:0], word[7:0]});
    read_register(DEBUG_DATA_REGISTER, data);
    read_register(FETCH_CYCLES_REGISTER, cycles);
    if (int'(cycles) > max_fetch_cycles)
      max_fetch_cycles = int'(cycles);
    if (cycles != 4)
      fail($sformatf("FETCH_CYCLES reads %0d after a debug read of macro %0d word %0d", cycles, macro, word));
  endtask

  function automatic logic [23:0] transform_word(input int frame, input int word);
    int joint;
    int item;
    joint = word / 12;
    item = word % 12;
    return frame_value(frame, 2 + 12 * joint + item / 2, item % 2);
  endfunction

  function automatic logic [23:0] inertia_word(input int frame, input int word);
    int joint;
    int item;
    if (word >= 160)
      return frame_value(frame, 1 + 12 * (word - 160), 1);
    joint = word / 10;
    item = word % 10;
    return frame_value(frame, 8 + 12 * joint + item / 2, item % 2);
  endfunction

  function automatic logic [28:0] reciprocal_word(input logic [23:0] pivot);
    int position;
    longint quotient;
    if ($signed(pivot) <= 0)
      return {5'd4, 24'd0};
    position = 0;
    for (int bit_index = 0; bit_index < 23; bit_index++)
      if (pivot[bit_index])
        position = bit_index;
    quotient = (longint'(1) << (22 + position)) / longint'(pivot);
    return {position[4:0], quotient[23:0]};
  endfunction

  // words that the loader wrote for a frame into transform and inertia buffer
  task automatic compare_input_buffer(input int buffer, input int frame, output int mismatches, output string first);
    logic [31:0] data;
    int joints;
    joints = frame_joints(frame);
    mismatches = 0;
    first = "";
    for (int word = 0; word < 12 * joints; word++) begin
      debug_read(buffer, word, data);
      if (data[23:0] != transform_word(frame, word)) begin
        if (mismatches == 0)
          first = $sformatf("macro %0d word %0d reads %08h, %s holds %06h", buffer, word, data, frame_name(frame),
                            transform_word(frame, word));
        mismatches++;
      end
    end
    for (int index = 0; index < 11 * joints; index++) begin
      int word;
      word = index < 10 * joints ? index : 160 + index - 10 * joints;
      debug_read(2 + buffer, word, data);
      if (data[23:0] != inertia_word(frame, word)) begin
        if (mismatches == 0)
          first = $sformatf("macro %0d word %0d reads %08h, %s holds %06h", 2 + buffer, word, data, frame_name(frame),
                            inertia_word(frame, word));
        mismatches++;
      end
    end
  endtask

  // accelerations, and the composite, pivot and reciprocal of every leaf joint
  task automatic compare_column_buffer(input int buffer, input int frame, output int mismatches, output string first);
    logic [31:0] data;
    logic [31:0] expected;
    logic [31:0] mask;
    int joints;
    int low_macro;
    int high_macro;
    bit leaf;
    int word;
    joints = frame_joints(frame);
    low_macro = 4 + 2 * buffer;
    high_macro = 5 + 2 * buffer;
    mismatches = 0;
    first = "";
    for (int joint = 1; joint <= joints; joint++) begin
      debug_read(low_macro, 159 + joint, data);
      expected = result_beats[frame_result_first[frame] + joint][31:0];
      if (data != expected) begin
        if (mismatches == 0)
          first = $sformatf("macro %0d word %0d reads %08h, x[%0d] of %s is %08h", low_macro, 159 + joint, data, joint,
                            frame_name(frame), expected);
        mismatches++;
      end
      leaf = 1;
      for (int child = joint + 1; child <= joints; child++)
        if (frame_parent(frame, child) == joint)
          leaf = 0;
      if (leaf) begin
        for (int item = 0; item < 11; item++) begin
          if (item < 10) begin
            debug_read(low_macro, 10 * (joint - 1) + item, data);
            expected = {8'b0, inertia_word(frame, 10 * (joint - 1) + item)};
            mask = 32'h00ff_ffff;
            word = 10 * (joint - 1) + item;
          end else begin
            word = joint * (joint - 1) / 2 + joint - 1;
            debug_read(high_macro, word, data);
            expected = {8'b0, inertia_word(frame, 10 * (joint - 1) + 6)};
            mask = 32'h00ff_ffff;
          end
          if ((data & mask) != (expected & mask)) begin
            if (mismatches == 0)
              first = $sformatf("macro %0d word %0d reads %08h, leaf joint %0d of %s gives %06h",
                                item < 10 ? low_macro : high_macro, word, data, joint, frame_name(frame),
                                expected[23:0]);
            mismatches++;
          end
        end
        word = 135 + joint;
        debug_read(high_macro, word, data);
        expected = {3'b0, reciprocal_word(inertia_word(frame, 10 * (joint - 1) + 6))};
        if (data[28:0] != expected[28:0]) begin
          if (mismatches == 0)
            first = $sformatf("macro %0d word %0d reads %08h, reciprocal of leaf joint %0d of %s is %08h", high_macro,
                              word, data, joint, frame_name(frame), expected);
          mismatches++;
        end
      end
    end
  endtask

  // each buffer holds one of the two frames, in either order
  task automatic check_buffers(input bit column, input int frame_a, input int frame_b);
    int mismatches;
    int other;
    string first;
    string second;
    string kind;
    kind = column ? "column" : "transform and inertia";
    if (column)
      compare_column_buffer(0, frame_a, mismatches, first);
    else
      compare_input_buffer(0, frame_a, mismatches, first);
    if (mismatches != 0) begin
      if (column)
        compare_column_buffer(1, frame_a, other, second);
      else
        compare_input_buffer(1, frame_a, other, second);
      if (other != 0) begin
        fail($sformatf("no %s buffer holds %s: %s", kind, frame_name(frame_a), first));
        return;
      end
      if (column)
        compare_column_buffer(0, frame_b, mismatches, first);
      else
        compare_input_buffer(0, frame_b, mismatches, first);
    end else begin
      if (column)
        compare_column_buffer(1, frame_b, mismatches, first);
      else
        compare_input_buffer(1, frame_b, mismatches, first);
    end
    if (mismatches != 0)
      fail($sformatf("%0d words of the %s buffer of %s differ, first: %s", mismatches, kind, frame_name(frame_b),
                     first));
  endtask

  // resets
  task automatic core_reset_begin();
    core_rst_n = 0;
    core_reset_epoch++;
    source_queue.delete();
    model_valid <= 0;
    expect_queue.delete();
    expect_frame.delete();
    expect_beat.delete();
    result_last_cycles.delete();
    results_since_reset <= 0;
    errors_since_reset <= 0;
    stalls_since_reset <= 0;
    sink_beat_in_frame <= 0;
  endtask

  task automatic core_reset_pulse(input real length);
    core_reset_begin();
    #(length);
    core_rst_n = 1;
  endtask

  task automatic apb_reset_pulse(input real length);
    apb_presetn = 0;
    #(length);
    apb_presetn = 1;
  endtask

  task automatic tlm_reset_pulse(input real length);
    tlm_rst_n = 0;
    #(length);
    tlm_rst_n = 1;
  endtask

  // a release in the low half of tlm_clk, away from the edge that samples it
  task automatic tlm_reset_aligned(input real length);
    @(negedge tlm_clk);
    #(4.0 * tlm_period + off_edge(tlm_period / 2.0) - length);
    tlm_reset_pulse(length);
  endtask

  // a random time inside the current cycle of the clock, kept off its edges
  function automatic real off_edge(input real period);
    return 1.0 + (period - 2.0) * real'($urandom_range(1000)) / 1000.0;
  endfunction

  task automatic start_run();
    #1;
    core_rst_n = 0;
    apb_presetn = 0;
    tlm_rst_n = 0;
    #(150.0 + off_edge(tlm_period));
    tlm_rst_n = 1;
    tlm_checks_on = 1;
    #(off_edge(apb_period));
    apb_presetn = 1;
    #(off_edge(core_period));
    core_rst_n = 1;
    checks_on = 1;
    wait_core_configured();
    read_id();
  endtask

  // frames
  int case_first = 0;
  int case_frames = 0;

  function automatic int find_clean_frame(input int first, input int frames, input int skip, input int most_joints);
    int found;
    found = 0;
    for (int frame = first; frame < first + frames; frame++)
      if (frame_clean(frame) && frame_joints(frame) <= most_joints) begin
        if (found == skip)
          return frame;
        found++;
      end
    return -1;
  endfunction

  function automatic int smallest_clean_frame(input int first, input int frames);
    int best;
    best = -1;
    for (int frame = first; frame < first + frames; frame++)
      if (frame_clean(frame))
        if (best < 0 || frame_joints(frame) < frame_joints(best))
          best = frame;
    return best;
  endfunction

  // status levels seen while traffic runs
  bit traffic_done = 0;
  logic [31:0] status_seen = '0;

  task automatic poll_status();
    logic [31:0] status;
    status_seen = '0;
    while (!traffic_done) begin
      read_register(STATUS_REGISTER, status);
      status_seen = status_seen | status;
    end
  endtask

  task automatic run_queued_traffic(input bit poll);
    traffic_done = 0;
    fork
      begin
        wait_results();
        traffic_done = 1;
      end
      begin
        if (poll)
          poll_status();
      end
    join
  endtask

  task automatic test_workload();
    int repeats;
    int count;
    real average;
    real allowed;
    logic [31:0] data;
    real start_ns;
    longint shortest;
    longint longest;

    load_case("workload", case_first, case_frames);
    sink_mode = READY_HIGH;
    source_gap_percent = 0;
    repeats = (12 + case_frames - 1) / case_frames;
    for (int round = 0; round < repeats; round++)
      for (int frame = case_first; frame < case_first + case_frames; frame++)
        queue_frame(frame);
    start_ns = $realtime;
    wait_results();
    $display("FIGURE workload_start_ns %0d", int'(start_ns));
    $display("FIGURE workload_end_ns %0d", int'($realtime));

    for (int macro = 0; macro < MACROS; macro++)
      debug_read(macro, 0, data);
    check_counters();

    count = result_last_cycles.size();
    if (count < 10)
      give_up($sformatf("%0d result frames are too few to measure model_cycles", count));
    average = real'(result_last_cycles[count - 1] - result_last_cycles[1]) / real'(count - 2);
    shortest = result_last_cycles[count - 1];
    longest = 0;
    for (int model = 2; model < count; model++) begin
      longint interval;
      interval = result_last_cycles[model] - result_last_cycles[model - 1];
      shortest = interval < shortest ? interval : shortest;
      longest = interval > longest ? interval : longest;
    end
    $display("workload: %0d models, steady intervals %0d to %0d cycles", count, shortest, longest);
    allowed = 200.0 + 9600.0 / real'(lanes);
    $display("FIGURE lanes %0d", lanes);
    $display("FIGURE fetch_cycles %0d", max_fetch_cycles);
    $display("FIGURE model_cycles %0d", int'($ceil(average)));
    if (max_fetch_cycles > 4)
      fail($sformatf("fetch_cycles %0d exceeds 4", max_fetch_cycles));
    if (average > allowed)
      fail($sformatf("model_cycles %0.1f exceeds %0.1f at %0d lanes", average, allowed, lanes));
  endtask

  task automatic test_random();
    logic [31:0] data;
    logic [31:0] sticky;
    logic [2:0] flags;

    load_case("random", case_first, case_frames);
    source_gap_percent = 5 + (seed * 13) % 40;
    sink_mode = READY_RANDOM;
    sink_gap_percent = 5 + (seed * 29) % 50;
    flags = '0;
    for (int frame = case_first; frame < case_first + case_frames; frame++) begin
      queue_frame(frame);
      flags = flags | frame_flags(frame);
    end
    $display("random: %0d frames, valid gaps %0d%%, ready gaps %0d%%", case_frames, source_gap_percent,
             sink_gap_percent);

    traffic_done = 0;
    status_seen = '0;
    fork
      begin
        wait_results();
        traffic_done = 1;
      end
      while (!traffic_done) begin
        debug_read($urandom_range(7), $urandom_range(255), data);
        read_register(STATUS_REGISTER, data);
        status_seen = status_seen | data;
      end
    join
    $display("FIGURE fetch_cycles %0d", max_fetch_cycles);

    check_counters();
    read_register(STICKY_REGISTER, sticky);
    if ((sticky[2:0] & ~flags) != 0)
      fail($sformatf("STICKY reads %08h, but no frame set those flags", sticky));
    if ((status_seen[FRAME_ERROR_LEVEL:SATURATION_LEVEL] & ~flags) != 0)
      fail($sformatf("STATUS showed %08h, but no frame set those flags", status_seen));
    if (!status_seen[BUSY])
      fail("STATUS never showed busy during traffic");
  endtask

  // a case with flagged frames, then clean frames, with each result frame held at the port
  task automatic test_flags(input string name);
    int clean_first;
    int clean_frames;
    int clean_a;
    int clean_b;
    logic [2:0] flags;

    load_case(name, case_first, case_frames);
    load_case("random", clean_first, clean_frames);
    clean_a = find_clean_frame(clean_first, clean_frames, 0, 6);
    clean_b = find_clean_frame(clean_first, clean_frames, 1, 6);
    if (clean_b < 0)
      give_up("the random case has no two clean frames of up to 6 joints");
    source_gap_percent = 10;
    sink_mode = READY_HOLD_FIRST;
    sink_hold_cycles = 48;
    flags = '0;
    for (int frame = case_first; frame < case_first + case_frames; frame++) begin
      queue_frame(frame);
      flags = flags | frame_flags(frame);
    end
    queue_frame(clean_a);
    queue_frame(clean_b);
    $display("%s: %0d frames, flags %03b", name, case_frames, flags);
    run_queued_traffic(1);
    wait_core_cycles(16);

    if (status_seen[FRAME_ERROR_LEVEL:SATURATION_LEVEL] != flags)
      fail($sformatf("STATUS levels seen %03b, frames flagged %03b", status_seen[FRAME_ERROR_LEVEL:SATURATION_LEVEL],
                     flags));
    if (!status_seen[BUSY])
      fail("STATUS never showed busy during traffic");
    check_register(STATUS_REGISTER, 32'h0, 32'h3f, "STATUS after clean frames");
    check_register(STICKY_REGISTER, {29'b0, flags}, 32'h7, "STICKY");
    check_counters();

    write_register(STICKY_REGISTER, 32'h0);
    check_register(STICKY_REGISTER, {29'b0, flags}, 32'h7, "STICKY after writing zeros");
    write_register(STICKY_REGISTER, {29'b0, ~flags});
    check_register(STICKY_REGISTER, {29'b0, flags}, 32'h7, "STICKY after writing ones to clear bits");
    write_register(STICKY_REGISTER, {29'b0, flags});
    check_register(STICKY_REGISTER, 32'h0, 32'h7, "STICKY after write-one-to-clear");

    queue_frame(clean_a);
    queue_frame(clean_b);
    run_queued_traffic(1);
    if (status_seen[FRAME_ERROR_LEVEL:SATURATION_LEVEL] != 0)
      fail($sformatf("STATUS levels %03b seen during clean frames", status_seen[FRAME_ERROR_LEVEL:SATURATION_LEVEL]));
    check_register(STICKY_REGISTER, 32'h0, 32'h7, "STICKY after clean frames");
    check_counters();
  endtask

  task automatic test_backpressure();
    longint frames_before;
    longint beats_before;
    int accepted_beats;
    int blocked;
    int waited;

    load_case("backpressure", case_first, case_frames);
    if (case_frames < 5)
      give_up("the backpressure case needs at least five frames");
    source_gap_percent = 0;
    sink_mode = READY_LOW;
    wait_core_cycles(2);
    frames_before = model_frames_moved;
    beats_before = model_beats_moved;
    for (int frame = case_first; frame < case_first + case_frames; frame++)
      queue_frame(frame);

    blocked = 0;
    waited = 0;
    while (blocked < 400 && waited < PROGRESS_LIMIT) begin
      @(posedge core_clk);
      waited++;
      blocked = (model_valid && !model_ready) ? blocked + 1 : 0;
    end
    if (blocked < 400)
      give_up("model_ready never fell with result_ready held low");
    accepted_beats = 0;
    for (int frame = case_first; frame < case_first + 4; frame++)
      accepted_beats += frame_model_length[frame];
    if (model_frames_moved - frames_before != 4 || model_beats_moved - beats_before != accepted_beats)
      fail($sformatf("%0d frames and %0d beats accepted while blocked, expected 4 frames and %0d beats",
                     model_frames_moved - frames_before, model_beats_moved - beats_before, accepted_beats));
    if (!result_valid)
      fail("no result beat offered while result_ready is low");
    $display("backpressure: model_ready fell after %0d frames", model_frames_moved - frames_before);

    wait_core_cycles(1000);
    sink_mode = READY_RANDOM;
    sink_gap_percent = 50;
    waited = 0;
    while (results_since_reset < 2 && waited < PROGRESS_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    sink_mode = READY_LOW;
    wait_core_cycles(3000);
    sink_mode = READY_HIGH;
    wait_results();
    check_counters();
  endtask

  // the frame error level stays at idle until stage A has taken the bad frame's buffer again
  task automatic check_frame_error_level();
    int good;
    int bad;

    good = smallest_clean_frame(case_first, case_frames);
    bad = -1;
    for (int frame = case_first; frame < case_first + case_frames; frame++)
      if (bad < 0 && frame_dropped(frame) && frame_model_length[frame] == 1)
        bad = frame;
    if (good < 0 || bad < 0)
      give_up("the malformed case has no clean frame or no one-beat dropped frame");
    sink_mode = READY_HIGH;
    source_gap_percent = 0;

    queue_frame(good);
    queue_frame(bad);
    wait_results();
    repeat (100)
      @(posedge apb_pclk);
    check_register(STATUS_REGISTER, 32'h10, '1, "STATUS at idle after a dropped frame");

    queue_frame(good);
    wait_results();
    repeat (100)
      @(posedge apb_pclk);
    check_register(STATUS_REGISTER, 32'h10, '1, "STATUS at idle one clean frame after a dropped frame");

    queue_frame(good);
    wait_results();
    repeat (100)
      @(posedge apb_pclk);
    check_register(STATUS_REGISTER, 32'h0, '1, "STATUS at idle two clean frames after a dropped frame");
    check_register(STICKY_REGISTER, 32'h4, 32'h7, "STICKY after a dropped frame");
    check_counters();
  endtask

  task automatic test_malformed();
    test_flags("malformed");
    check_frame_error_level();
  endtask

  // a core-bound access with core_rst_n asserted offset ns after its setup phase
  longint reset_apb_cycle = 0;
  longint access_start_cycle = 0;

  task automatic access_with_core_reset(input bit write, input logic [11:0] address, input logic [31:0] data,
                                        input real offset, input int small_frame, output bit pending, output int edges,
                                        output int length);
    fork
      apb_access(write, address, data, 0);
      begin
        @(posedge apb_psel);
        access_start_cycle = apb_cycle;
        #(offset);
        reset_apb_cycle = apb_cycle;
        core_reset_begin();
        if (small_frame >= 0) begin
          queue_frame(small_frame);
          source_present();
        end
        #(CORE_RESET_NS);
        core_rst_n = 1;
      end
    join
    edges = int'(apb_reply_cycle + 1 - reset_apb_cycle);
    length = int'(apb_reply_cycle - access_start_cycle);
    pending = edges > 0;
  endtask

  // the same access without a reset, for its length in APB cycles
  task automatic access_length(input bit write, input logic [11:0] address, input logic [31:0] data,
                               output int length);
    fork
      apb_access(write, address, data, 0);
      begin
        @(posedge apb_psel);
        access_start_cycle = apb_cycle;
      end
    join
    length = int'(apb_reply_cycle - access_start_cycle);
    if (apb_reply_error || (!write && apb_reply_data != data))
      fail($sformatf("access to 0x%03h gives %08h, pslverr %b, expected %08h", address, apb_reply_data,
                     apb_reply_error, data));
  endtask

  // core_rst_n at every core cycle of a core-bound access, then the access after the reset
  task automatic sweep_core_reset(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                                  input int small_frame, input int known_macro, input int known_word);
    int steps;
    int errors;
    bit pending;
    int edges;
    int length;
    int normal_length;
    logic [31:0] data;
    logic [31:0] known;
    logic [31:0] value;

    debug_read(known_macro, known_word, known);
    data = write ? write_data : results_since_reset;
    access_length(write, address, data, normal_length);
    steps = 2 * normal_length + 4;
    errors = 0;
    for (int step = 0; step <= steps; step++) begin
      data = write ? write_data : results_since_reset;
      access_length(write, address, data, normal_length);
      if (!write)
        check_register(DEBUG_DATA_REGISTER, known, '1, "DEBUG_DATA");
      access_with_core_reset(write, address, data, real'(step) * core_period + 0.4, small_frame, pending, edges,
                             length);

      // an access that ends normally ends no later because of a reset, with the data from before it
      if (pending && !apb_reply_error && length > normal_length + 1)
        fail($sformatf("an access to 0x%03h pending at core reset ended without pslverr after %0d APB cycles, %0d %s",
                       address, length, normal_length, "without reset"));
      if (pending && !apb_reply_error && !write && apb_reply_data != data)
        fail($sformatf("a read of 0x%03h pending at core reset ended without pslverr with %08h, expected %08h",
                       address, apb_reply_data, data));
      if (pending && edges > 8)
        fail($sformatf("an access to 0x%03h pending at core reset ended %0d APB edges later", address, edges));
      if (pending && apb_reply_error)
        errors++;
      if (step == 0 && !(pending && apb_reply_error))
        fail($sformatf("an access to 0x%03h cut by core reset at its setup phase ended without pslverr", address));

      wait_core_configured();
      check_register(DEBUG_DATA_REGISTER, 32'h0, '1, "DEBUG_DATA after core reset");
      check_register(FETCH_CYCLES_REGISTER, 32'h0, '1, "FETCH_CYCLES after core reset");
      debug_read(known_macro, known_word, value);
      if (value != known)
        fail($sformatf("debug read after core reset gives %08h, expected %08h", value, known));
      wait_results();
    end
    $display("core reset over an access to 0x%03h: %0d of %0d steps ended with pslverr", address, errors, steps + 1);
    check_counters();
  endtask

  task automatic test_debug();
    int frame_a;
    int frame_b;
    int small_frame;
    logic [31:0] data;

    load_case("random", case_first, case_frames);
    frame_a = find_clean_frame(case_first, case_frames, 0, 6);
    frame_b = find_clean_frame(case_first, case_frames, 1, 6);
    small_frame = smallest_clean_frame(case_first, case_frames);
    if (frame_b < 0)
      give_up("the random case has no two clean frames of up to 6 joints");
    sink_mode = READY_HIGH;
    queue_frame(frame_a);
    queue_frame(frame_b);
    wait_results();
    check_buffers(0, frame_a, frame_b);
    check_buffers(1, frame_a, frame_b);
    read_register(DEBUG_ADDRESS_REGISTER, data);
    $display("debug: banks of %s and %s read, %0d failures", frame_name(frame_a), frame_name(frame_b), failures);

    sweep_core_reset(1, DEBUG_ADDRESS_REGISTER, {21'b0, 3'd1, 8'd250}, small_frame, 1, 250);
    sweep_core_reset(0, MODEL_COUNT_REGISTER, '0, small_frame, 1, 250);
    sink_mode = READY_RANDOM;
    sink_gap_percent = 20;
    queue_frame(frame_a);
    queue_frame(frame_b);
    wait_results();
    check_counters();
    $display("FIGURE fetch_cycles %0d", max_fetch_cycles);
  endtask

  // random traffic on every port, with results ignored
  task automatic junk_traffic(input int cycles);
    logic [11:0] address;
    longint stop;
    sink_check = 0;
    sink_mode = READY_RANDOM;
    sink_gap_percent = 30;
    source_gap_percent = 20;
    source_junk = 1;
    stop = core_cycle + cycles;
    while (core_cycle < stop) begin
      address = 12'(4 * $urandom_range(11));
      apb_access($urandom_range(1), address, $urandom, 0);
    end
    source_junk = 0;
  endtask

  // every reset asserted together or staggered, each at its minimum length
  task automatic all_resets(input bit staggered);
    real core_delay;
    real apb_delay;
    real tlm_delay;
    core_delay = staggered ? real'($urandom_range(300)) / 10.0 : 0.0;
    apb_delay = staggered ? real'($urandom_range(300)) / 10.0 : 0.0;
    tlm_delay = staggered ? real'($urandom_range(300)) / 10.0 : 0.0;
    source_junk = 0;
    fork
      begin
        #(core_delay);
        core_reset_pulse(CORE_RESET_NS);
      end
      begin
        #(apb_delay);
        apb_reset_pulse(APB_RESET_NS);
      end
      begin
        #(tlm_delay);
        tlm_reset_pulse(TLM_RESET_NS);
      end
    join
    sink_check = 1;
  endtask

  task automatic check_reset_values();
    wait_core_configured();
    check_register(ID_REGISTER, id_value, '1, "ID");
    check_register(CONTROL_REGISTER, 32'h1, '1, "CONTROL after reset");
    check_register(STICKY_REGISTER, 32'h0, 32'h7, "STICKY after reset");
    check_register(MODEL_COUNT_REGISTER, 32'h0, '1, "MODEL_COUNT after reset");
    check_register(ERROR_COUNT_REGISTER, 32'h0, '1, "ERROR_COUNT after reset");
    check_register(MODEL_INTERVAL_REGISTER, 32'h0, '1, "MODEL_INTERVAL after reset");
    check_register(STALL_COUNT_REGISTER, 32'h0, '1, "STALL_COUNT after reset");
    check_register(DEBUG_ADDRESS_REGISTER, 32'h0, 32'h7ff, "DEBUG_ADDRESS after reset");
    check_register(DEBUG_DATA_REGISTER, 32'h0, '1, "DEBUG_DATA after reset");
    check_register(FETCH_CYCLES_REGISTER, 32'h0, '1, "FETCH_CYCLES after reset");
  endtask

  task automatic queue_frames(input int first, input int count);
    for (int index = 0; index < count; index++)
      queue_frame(case_first + (first + index) % case_frames);
  endtask

  // apb_presetn at every core cycle of a core-bound write, then an access in the first cycle after it
  task automatic sweep_apb_reset(input int known_macro, input int known_word);
    longint start_cycle;
    int steps;
    logic [31:0] known;
    logic [31:0] value;
    logic [31:0] address;

    address = {21'b0, known_macro[2:0], known_word[7:0]};
    debug_read(known_macro, known_word, known);
    @(posedge apb_pclk);
    start_cycle = apb_cycle;
    write_register(DEBUG_ADDRESS_REGISTER, address);
    steps = 2 * int'(apb_reply_cycle - start_cycle) + 4;
    for (int step = 0; step <= steps; step++) begin
      fork
        apb_access(1, DEBUG_ADDRESS_REGISTER, address, 0);
        begin
          @(posedge apb_psel);
          #(real'(step) * core_period + 0.4);
          apb_reset_pulse(APB_RESET_NS);
          if (step % 2 == 0) begin
            apb_access(0, ID_REGISTER, '0, 1);
            if (apb_reply_error || apb_reply_aborted || apb_reply_data != id_value)
              fail($sformatf("ID read in the first cycle after APB reset gives %08h, pslverr %b", apb_reply_data,
                             apb_reply_error));
          end else begin
            apb_access(0, DEBUG_DATA_REGISTER, '0, 1);
            if (apb_reply_error || apb_reply_aborted || apb_reply_data != known)
              fail($sformatf("DEBUG_DATA read in the first cycle after APB reset gives %08h, pslverr %b, expected %08h",
                             apb_reply_data, apb_reply_error, known));
          end
        end
      join
      wait_core_configured();
      check_register(CONTROL_REGISTER, 32'h1, '1, "CONTROL after APB reset");
      debug_read(known_macro, known_word, value);
      if (value != known)
        fail($sformatf("debug read after APB reset gives %08h, expected %08h", value, known));
    end
    $display("APB reset over a debug read: %0d steps", steps + 1);
  endtask

  // test_mode hands each reset straight to its pin, released before test_mode falls
  task automatic check_test_mode(input int small_frame);
    int waited;

    // core_rst_n clears a result beat held at the port
    sink_mode = READY_LOW;
    queue_frame(small_frame);
    waited = 0;
    while (!result_valid && waited < PROGRESS_LIMIT) begin
      @(posedge core_clk);
      waited++;
    end
    if (!result_valid)
      give_up("no result beat offered before the test-mode reset");
    #(off_edge(core_period));
    test_mode = 1;
    core_reset_begin();
    #(CORE_RESET_NS);
    if (result_valid || model_ready)
      fail($sformatf("core_rst_n in test mode left result_valid %b model_ready %b", result_valid, model_ready));
    core_rst_n = 1;
    wait_core_cycles(4);
    #(off_edge(core_period));
    test_mode = 0;
    sink_mode = READY_HIGH;
    wait_core_configured();

    // apb_presetn returns CONTROL to its default
    write_register(CONTROL_REGISTER, 32'h0);
    #(off_edge(apb_period));
    test_mode = 1;
    apb_reset_pulse(APB_RESET_NS);
    repeat (4)
      @(posedge apb_pclk);
    #(off_edge(apb_period));
    test_mode = 0;
    wait_core_configured();
    check_register(CONTROL_REGISTER, 32'h1, '1, "CONTROL after APB reset in test mode");

    // tlm_rst_n clears the valid bits at once
    tlm_valid_percent = 100;
    repeat (4)
      @(posedge tlm_clk);
    @(negedge tlm_clk);
    tlm_checks_on = 0;
    test_mode = 1;
    tlm_rst_n = 0;
    #(1.0);
    if (tlm_out_valid)
      fail("tlm_rst_n in test mode left tlm_out_valid high");
    #(TLM_RESET_NS);
    tlm_rst_n = 1;
    repeat (4)
      @(negedge tlm_clk);
    test_mode = 0;
    repeat (4)
      @(negedge tlm_clk);
    tlm_checks_on = 1;
    tlm_valid_percent = 60;
    wait_results();
    check_counters();
  endtask

  task automatic test_resets();
    int small_frame;
    int frame_a;
    int next;
    real extra;

    load_case("random", case_first, case_frames);
    small_frame = smallest_clean_frame(case_first, case_frames);
    frame_a = find_clean_frame(case_first, case_frames, 0, 16);
    if (frame_a < 0)
      give_up("the random case has no clean frame");
    next = $urandom_range(case_frames - 1);

    // every reset at its minimum length, together and staggered, from random traffic
    for (int round = 0; round < 2; round++) begin
      junk_traffic(1500);
      all_resets(round == 1);
      check_reset_values();
      sink_mode = READY_RANDOM;
      sink_gap_percent = 20;
      source_gap_percent = 20;
      queue_frames(next, 2);
      next += 2;
      wait_results();
      check_counters();
    end
    $display("resets: together and staggered done, %0d failures", failures);

    // core_rst_n alone in mid-traffic, the next frame waiting on the port through the reset
    for (int round = 0; round < 3; round++) begin
      extra = round == 0 ? 0.0 : real'($urandom_range(200)) / 10.0;
      queue_frames(next, 3);
      next += 3;
      wait_core_cycles($urandom_range(50, 1500));
      #(off_edge(core_period));
      core_reset_begin();
      queue_frames(next, 2);
      next += 2;
      source_present();
      #(CORE_RESET_NS + extra);
      core_rst_n = 1;
      wait_results();
      wait_core_configured();
      check_counters();
    end
    $display("resets: core reset alone done, %0d failures", failures);

    // apb_presetn alone in mid-traffic, an access in the first cycle after it
    for (int round = 0; round < 3; round++) begin
      extra = round == 0 ? 0.0 : real'($urandom_range(200)) / 10.0;
      queue_frames(next, 3);
      next += 3;
      traffic_done = 0;
      fork
        begin
          wait_results();
          traffic_done = 1;
        end
        begin
          wait_core_cycles($urandom_range(50, 1000));
          fork
            apb_access(0, MODEL_COUNT_REGISTER, '0, 0);
            begin
              #(off_edge(apb_period) + real'($urandom_range(2)) * apb_period);
              apb_reset_pulse(APB_RESET_NS + extra);
            end
          join
          if (round == 1) begin
            apb_access(0, ID_REGISTER, '0, 1);
            if (apb_reply_error || apb_reply_aborted || apb_reply_data != id_value)
              fail($sformatf("ID read in the first cycle after APB reset gives %08h", apb_reply_data));
          end else begin
            apb_access(0, MODEL_COUNT_REGISTER, '0, 1);
            if (apb_reply_error || apb_reply_aborted)
              fail("MODEL_COUNT read in the first cycle after APB reset failed");
          end
          wait_core_configured();
          check_register(CONTROL_REGISTER, 32'h1, '1, "CONTROL after APB reset");
        end
      join
      check_counters();
    end
    $display("resets: APB reset alone done, %0d failures", failures);

    // tlm_rst_n alone in mid-traffic
    for (int round = 0; round < 3; round++) begin
      queue_frames(next, 1);
      next += 1;
      wait_core_cycles($urandom_range(20, 200));
      tlm_reset_aligned(TLM_RESET_NS + (round == 0 ? 0.0 : real'($urandom_range(100)) / 10.0));
      wait_results();
    end
    check_counters();

    // resets in each cycle of transfers between the clocks
    sweep_apb_reset(1, 250);
    sweep_core_reset(1, CONTROL_REGISTER, 32'h1, small_frame, 1, 250);
    check_test_mode(small_frame);
    queue_frames(next, 2);
    wait_results();
    check_counters();
  endtask

  task automatic check_blocked(input int cycles, input string what);
    longint beats_before;
    beats_before = model_beats_moved;
    wait_core_cycles(cycles);
    if (model_beats_moved != beats_before)
      fail($sformatf("the loader took %0d beats %s", model_beats_moved - beats_before, what));
    if (!model_valid)
      fail({"no beat offered ", what});
  endtask

  // model_ready while ACCEPT must be low
  bit accept_low_held = 0;
  int accept_low_breaks = 0;

  always @(negedge core_clk)
    if (accept_low_held && model_ready)
      accept_low_breaks++;

  // apb_presetn in steps across a core-bound access, with ACCEPT low and a frame offered
  task automatic sweep_apb_reset_accept_low(input bit write, input logic [11:0] address, input logic [31:0] data,
                                            input int frame, input real step_ns);
    int length;
    int steps;
    int broken;
    int breaks_before;
    int waited;
    real offset;
    logic [31:0] status;
    string kind;

    kind = "read";
    if (write)
      kind = "write";
    fork
      apb_access(write, address, data, 0);
      begin
        @(posedge apb_psel);
        access_start_cycle = apb_cycle;
      end
    join
    length = int'(apb_reply_cycle - access_start_cycle);
    steps = int'(real'(length + 2) * apb_period / step_ns);
    broken = 0;
    for (int step = 0; step <= steps; step++) begin
      offset = 0.5 + real'(step) * step_ns;
      write_register(CONTROL_REGISTER, 32'h0);
      queue_frame(frame);
      accept_low_held = 1;
      breaks_before = accept_low_breaks;
      status = '0;
      fork
        apb_access(write, address, data, 0);
        begin
          @(posedge apb_psel);
          #(offset);
          apb_reset_pulse(APB_RESET_NS);

          // the resend of the default cannot reach the loader before both synchronizers have passed it
          fork
            begin
              repeat (2)
                @(posedge apb_pclk);
              repeat (2)
                @(posedge core_clk);
              accept_low_held = 0;
            end
            begin
              apb_access(0, STATUS_REGISTER, '0, 1);
              status = apb_reply_data;
              if (apb_reply_error || apb_reply_aborted || !status[CONFIGURATION_PENDING])
                fail($sformatf("STATUS read in the first cycle after APB reset gives %08h, pslverr %b",
                               status, apb_reply_error));
            end
          join
        end
      join
      if (accept_low_breaks != breaks_before) begin
        broken++;
        fail($sformatf("model_ready rose with ACCEPT low, APB reset %0.1f ns into a %s of 0x%03h", offset, kind,
                       address));
      end
      wait_core_configured();
      check_register(CONTROL_REGISTER, 32'h1, '1, "CONTROL after APB reset");
      waited = 0;
      while (source_queue.size() != 0 && waited < PROGRESS_LIMIT) begin
        @(posedge core_clk);
        waited++;
      end
      if (source_queue.size() != 0)
        give_up("the frame offered with ACCEPT low was not taken after the default was resent");
    end
    wait_results();
    $display("APB reset over a %s of 0x%03h with ACCEPT low: %0d steps of %0.1f ns, %0d failed", kind, address,
             steps + 1, step_ns, broken);
  endtask

  // clock edges after a core reset's release, and the first cycle in which a model beat can move
  bit release_watch = 0;
  real core_rise_ns = 0.0;
  real core_rises[$];
  real apb_rises[$];
  real beat_ready_ns = -1.0;

  always @(posedge core_clk) begin
    core_rise_ns = $realtime;
    if (release_watch)
      core_rises.push_back($realtime);
  end

  always @(posedge apb_pclk)
    if (release_watch)
      apb_rises.push_back($realtime);

  always @(negedge core_clk)
    if (release_watch && model_valid && model_ready && beat_ready_ns < 0.0)
      beat_ready_ns = $realtime;

  // the time of the count-th edge at or after start
  function automatic real edge_from(input real edges[$], input real start, input int count);
    int found;
    found = 0;
    foreach (edges[index])
      if (edges[index] >= start) begin
        found++;
        if (found == count)
          return edges[index];
      end
    return -1.0;
  endfunction

  // core_rst_n released in steps across an apb_pclk period, with ACCEPT low on the APB side
  task automatic sweep_core_release_accept_low(input int frame, input real length, input real step_ns);
    int steps;
    int periods;
    int missed;
    int waited;
    int margin;
    int least_margin;
    bit late;
    real offset;
    real release_ns;
    real phase;
    real core_release_ns;
    real request_ns;
    real bound_ns;
    string where;

    steps = int'($floor((apb_period - 1.0) / step_ns)) + 1;
    periods = int'($ceil(length / apb_period));
    missed = 0;
    least_margin = 1000;
    for (int run = 0; run < 2 * steps; run++) begin
      late = run % 2;
      write_register(CONTROL_REGISTER, 32'h0);

      // release offset ns after an apb_pclk edge, kept off the core_clk edges
      @(posedge apb_pclk);
      offset = 0.5 + real'(run / 2) * step_ns;
      phase = $realtime + real'(periods) * apb_period + offset - core_rise_ns;
      phase = phase - core_period * $floor(phase / core_period);
      if (phase < 0.25 || phase > core_period - 0.25)
        offset += offset < apb_period / 2.0 ? 0.5 : -0.5;
      release_ns = $realtime + real'(periods) * apb_period + offset;
      where = $sformatf("core reset of %0.1f ns released %0.1f ns after an apb_pclk edge, frame offered %s", length,
                        offset, late ? "after the first model_ready" : "from the release");
      #(release_ns - length - $realtime);
      core_reset_begin();
      #(length);
      core_rst_n = 1;
      core_rises.delete();
      apb_rises.delete();
      beat_ready_ns = -1.0;
      release_watch = 1;

      // a core that loads the held ACCEPT low at its first edge still raises model_ready for that one cycle,
      // so every other run offers the frame only after it
      if (late) begin
        waited = 0;
        while (!model_ready && waited < 16) begin
          @(negedge core_clk);
          waited++;
        end
        queue_frame(frame);
      end else begin
        queue_frame(frame);
        source_present();
      end
      wait_core_cycles(16);
      release_watch = 0;

      // earliest resend: the core leaves reset at its second edge that samples core_rst_n high, the APB side
      // sees that at its own second edge from then and raises its request an edge later, and the core's
      // request synchronizer passes the request on at the second core_clk edge after that
      core_release_ns = core_rises[1];
      request_ns = edge_from(apb_rises, core_release_ns, 3);
      bound_ns = edge_from(core_rises, request_ns, 2);
      if (request_ns < 0.0 || bound_ns < 0.0)
        give_up("the window after the core reset's release ends after the edges recorded");
      if (beat_ready_ns < 0.0 || beat_ready_ns > bound_ns) begin
        missed++;
        fail($sformatf("%s: %s, and ACCEPT holds its default in the core until %0.1f ns at the earliest", where,
                       beat_ready_ns < 0.0 ? "model_ready stayed low" :
                       $sformatf("the loader first took a beat at %0.1f ns", beat_ready_ns + core_period / 2.0),
                       bound_ns));
      end else begin
        margin = int'($floor((bound_ns - beat_ready_ns) / core_period));
        least_margin = margin < least_margin ? margin : least_margin;
      end

      // the frame is finished and answered, then ACCEPT low holds the next one off
      waited = 0;
      while (source_queue.size() != 0 && waited < 400) begin
        @(posedge core_clk);
        waited++;
      end
      if (source_queue.size() != 0) begin
        if (beat_ready_ns >= 0.0)
          fail({where, ": the frame was not finished"});
        write_register(CONTROL_REGISTER, 32'h1);
        wait_results();
        continue;
      end
      wait_results();
      wait_core_configured();
      check_register(CONTROL_REGISTER, 32'h0, '1, "CONTROL after core reset");
      queue_frame(frame);
      check_blocked(64, "after core reset with ACCEPT low resent");
      write_register(CONTROL_REGISTER, 32'h1);
      wait_results();
    end
    $display("core reset of %0.1f ns with ACCEPT low: %0d releases %0.1f ns apart, two offers each, %0d failed, %s",
             length, steps, step_ns, missed, $sformatf("a beat taken at least %0d cycles before the resend",
                                                       least_margin));
  endtask

  task automatic test_config();
    int frame_a;
    int frame_b;
    int small_frame;
    int long_frame;
    logic [31:0] status;
    logic [31:0] seen;
    int polls;
    longint beats_before;

    load_case("random", case_first, case_frames);
    frame_a = find_clean_frame(case_first, case_frames, 0, 6);
    frame_b = find_clean_frame(case_first, case_frames, 1, 6);
    small_frame = smallest_clean_frame(case_first, case_frames);
    long_frame = -1;
    for (int frame = case_first; frame < case_first + case_frames; frame++)
      if (frame_clean(frame) && (long_frame < 0 || frame_joints(frame) > frame_joints(long_frame)))
        long_frame = frame;
    if (frame_b < 0)
      give_up("the random case has no two clean frames of up to 6 joints");
    sink_mode = READY_HIGH;

    // ACCEPT low holds frames off
    write_register(CONTROL_REGISTER, 32'h0);
    check_register(CONTROL_REGISTER, 32'h0, '1, "CONTROL");
    queue_frame(frame_a);
    check_blocked(400, "with ACCEPT low");

    // core reset alone, with the default in force until the APB side resends ACCEPT low
    #(off_edge(core_period));
    core_reset_begin();
    seen = '0;
    fork
      begin
        #(6.0 * apb_period);
        core_rst_n = 1;
      end
      begin
        polls = 0;
        status = '1;
        while (!core_rst_n || status[CORE_IN_RESET] || status[CONFIGURATION_PENDING]) begin
          read_register(STATUS_REGISTER, status);
          seen = seen | status;
          polls++;
          if (polls > 100)
            give_up($sformatf("STATUS stays %08h after core reset", status));
        end
      end
    join
    if (!seen[CORE_IN_RESET])
      fail("STATUS never showed the core in reset");
    if (!seen[CONFIGURATION_PENDING])
      fail("STATUS never showed configuration pending after core reset");
    check_register(CONTROL_REGISTER, 32'h0, '1, "CONTROL after core reset");
    queue_frame(frame_a);
    check_blocked(400, "after core reset with ACCEPT low resent");
    write_register(CONTROL_REGISTER, 32'h1);
    wait_results();

    // core_rst_n released at each point of an apb_pclk period, the default in force until ACCEPT low is resent
    sweep_core_release_accept_low(small_frame, CORE_RESET_NS, 2.0);
    sweep_core_release_accept_low(small_frame, 3.0 * CORE_RESET_NS, 2.0);

    // a frame in progress is finished after ACCEPT falls
    source_gap_percent = 75;
    queue_frame(long_frame);
    beats_before = model_beats_moved;
    while (model_beats_moved == beats_before)
      @(posedge core_clk);
    write_register(CONTROL_REGISTER, 32'h0);
    if (source_queue.size() == 0)
      fail("the frame ended before ACCEPT fell, so the case was not covered");
    wait_results();
    source_gap_percent = 0;
    queue_frame(frame_b);
    check_blocked(400, "after ACCEPT fell");

    // APB reset alone, with ACCEPT low kept until the default is resent
    #(off_edge(apb_period));
    beats_before = model_beats_moved;
    apb_reset_pulse(APB_RESET_NS);
    if (model_beats_moved != beats_before)
      fail("the loader took beats during APB reset with ACCEPT low");
    wait_core_configured();
    check_register(CONTROL_REGISTER, 32'h1, '1, "CONTROL after APB reset");
    wait_results();

    // APB reset in every position of core-bound accesses, ACCEPT low kept until the resend
    sweep_apb_reset_accept_low(0, MODEL_INTERVAL_REGISTER, '0, small_frame, 2.0);
    sweep_apb_reset_accept_low(1, DEBUG_ADDRESS_REGISTER, {21'b0, 3'd1, 8'd250}, small_frame, 2.0);
    sweep_apb_reset_accept_low(1, CONTROL_REGISTER, 32'h0, small_frame, 2.0);
    check_counters();
  endtask

  task automatic test_telemetry();
    logic [127:0] beats [3];
    int passed;
    int dropped;

    for (int round = 0; round < 8; round++) begin
      tlm_random = 1;
      tlm_valid_percent = 30 + (10 * round) % 70;
      repeat (200)
        @(posedge tlm_clk);

      // the first two beats after the release are dropped, the third passes
      tlm_random = 0;
      @(negedge tlm_clk);
      tlm_in_valid = 0;
      tlm_reset_aligned(TLM_RESET_NS + real'(round));
      for (int index = 0; index < 3; index++)
        beats[index] = {$urandom, $urandom, $urandom, $urandom};
      tlm_in_valid = 1;
      tlm_in_data = beats[0];
      passed = 0;
      dropped = 0;
      for (int edge_index = 1; edge_index <= 6; edge_index++) begin
        @(negedge tlm_clk);
        if (tlm_out_valid && tlm_out_data == beats[2])
          passed++;
        if (tlm_out_valid && (tlm_out_data == beats[0] || tlm_out_data == beats[1]))
          dropped++;
        if (edge_index < 3)
          tlm_in_data = beats[edge_index];
        else
          tlm_in_valid = 0;
      end
      if (passed != 1 || dropped != 0)
        fail($sformatf("after tlm_rst_n rose, beat 3 passed %0d times, beats 1 and 2 passed %0d times", passed,
                       dropped));
    end
    tlm_random = 1;
    repeat (200)
      @(posedge tlm_clk);
    $display("telemetry: %0d cycles checked", tlm_cycle);
  endtask

  task automatic test_registers();
    logic [31:0] value;
    int frame_error;
    int clean_first;
    int clean_frames;
    logic [11:0] unmapped [6];

    // reset values and APB-local registers without wait states
    check_reset_values();
    for (int index = 0; index < 5; index++) begin
      logic [11:0] address;
      address = index == 0 ? ID_REGISTER : index == 1 ? CONTROL_REGISTER : index == 2 ? STATUS_REGISTER :
                index == 3 ? STICKY_REGISTER : DEBUG_ADDRESS_REGISTER;
      apb_access(0, address, '0, 0);
      if (apb_reply_waits != 0 || apb_reply_error)
        fail($sformatf("read of 0x%03h took %0d wait states, error %b", address, apb_reply_waits, apb_reply_error));
    end
    apb_access(1, STICKY_REGISTER, 32'h7, 0);
    if (apb_reply_waits != 0 || apb_reply_error)
      fail($sformatf("STICKY write took %0d wait states, error %b", apb_reply_waits, apb_reply_error));

    // byte address bits 1:0 are ignored
    for (int offset = 1; offset < 4; offset++)
      check_register(ID_REGISTER | 12'(offset), id_value, '1, "ID at an unaligned address");

    // unmapped addresses end with pslverr
    unmapped = '{12'h02c, 12'h030, 12'h03c, 12'h100, 12'h800, 12'hffc};
    for (int index = 0; index < 6; index++) begin
      apb_access(0, unmapped[index], '0, 0);
      if (!apb_reply_error)
        fail($sformatf("read of unmapped 0x%03h ended without pslverr", unmapped[index]));
      apb_access(1, unmapped[index], '1, 0);
      if (!apb_reply_error)
        fail($sformatf("write of unmapped 0x%03h ended without pslverr", unmapped[index]));
    end

    // APB copies of core-bound registers
    write_register(CONTROL_REGISTER, 32'h0);
    check_register(CONTROL_REGISTER, 32'h0, 32'h1, "CONTROL");
    write_register(CONTROL_REGISTER, 32'h1);
    check_register(CONTROL_REGISTER, 32'h1, 32'h1, "CONTROL");
    write_register(DEBUG_ADDRESS_REGISTER, 32'h5a3);
    check_register(DEBUG_ADDRESS_REGISTER, 32'h5a3, 32'h7ff, "DEBUG_ADDRESS");
    write_register(DEBUG_ADDRESS_REGISTER, 32'h25c);
    check_register(DEBUG_ADDRESS_REGISTER, 32'h25c, 32'h7ff, "DEBUG_ADDRESS");

    // core-bound accesses during core reset end at once with pslverr
    core_reset_begin();
    value = '0;
    while (!value[CORE_IN_RESET])
      read_register(STATUS_REGISTER, value);
    for (int index = 0; index < 3; index++) begin
      if (index == 0)
        apb_access(0, MODEL_COUNT_REGISTER, '0, 0);
      else if (index == 1)
        apb_access(1, CONTROL_REGISTER, 32'h1, 0);
      else
        apb_access(1, DEBUG_ADDRESS_REGISTER, 32'h5a3, 0);
      if (!apb_reply_error || apb_reply_waits != 0)
        fail($sformatf("core-bound access %0d during core reset: pslverr %b after %0d wait states", index,
                       apb_reply_error, apb_reply_waits));
    end
    check_register(ID_REGISTER, id_value, '1, "ID during core reset");
    #(off_edge(core_period));
    core_rst_n = 1;
    wait_core_configured();
    check_register(MODEL_COUNT_REGISTER, 32'h0, '1, "MODEL_COUNT after core reset");

    // STICKY after a dropped frame, with the result held at the port
    load_case("malformed", case_first, case_frames);
    load_case("random", clean_first, clean_frames);
    frame_error = -1;
    for (int frame = case_first; frame < case_first + case_frames; frame++)
      if (frame_error < 0 && frame_dropped(frame))
        frame_error = frame;
    if (frame_error < 0)
      give_up("the malformed case has no dropped frame");
    sink_mode = READY_HOLD_FIRST;
    sink_hold_cycles = 64;
    queue_frame(frame_error);
    queue_frame(find_clean_frame(clean_first, clean_frames, 0, 6));
    queue_frame(find_clean_frame(clean_first, clean_frames, 1, 6));
    wait_results();
    check_register(STICKY_REGISTER, 32'h4, 32'h7, "STICKY after a dropped frame");
    write_register(STICKY_REGISTER, 32'h3);
    check_register(STICKY_REGISTER, 32'h4, 32'h7, "STICKY after writing ones to clear bits");
    write_register(STICKY_REGISTER, 32'h4);
    check_register(STICKY_REGISTER, 32'h0, 32'h7, "STICKY after write-one-to-clear");
    check_counters();

    // an access in the first cycle after APB reset
    @(posedge apb_pclk);
    #(off_edge(apb_period));
    apb_reset_pulse(APB_RESET_NS);
    apb_access(0, ID_REGISTER, '0, 1);
    if (apb_reply_error || apb_reply_data != id_value)
      fail($sformatf("ID read in the first cycle after APB reset gives %08h", apb_reply_data));
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));
    if (test_name != "workload") begin
      apb_period = 25.0 + 0.05 * real'($urandom_range(4));
      tlm_period = 16.0 + 0.03 * real'($urandom_range(4));
      apb_phase = off_edge(apb_period);
      tlm_phase = off_edge(tlm_period);
    end
    watchdog_us = test_name == "workload" ? 600.0 : 1500.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));

    fork
      forever begin
        #(core_period / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(apb_phase);
        forever begin
          #(apb_period / 2.0);
          apb_pclk = ~apb_pclk;
        end
      end
      begin
        #(tlm_phase);
        forever begin
          #(tlm_period / 2.0);
          tlm_clk = ~tlm_clk;
        end
      end
      begin
        #(watchdog_us * 1000.0);
        give_up($sformatf("watchdog: test %s still running after %0.0f us", test_name, watchdog_us));
      end
    join_none

    start_run();
    case (test_name)
      "workload": test_workload();
      "random": test_random();
      "pivots": test_flags("pivots");
      "saturation": test_flags("saturation");
      "backpressure": test_backpressure();
      "malformed": test_malformed();
      "debug": test_debug();
      "resets": test_resets();
      "config": test_config();
      "telemetry": test_telemetry();
      "registers": test_registers();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
