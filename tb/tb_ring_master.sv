// ============================================================================
// tb_ring_master.sv : register ring master with response time-out
// ============================================================================

module tb_ring_master
  import tb_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_rst_n,
  output logic        ring_in_valid,
  output logic [15:0] ring_in_data,
  input  logic        ring_out_valid,
  input  logic [15:0] ring_out_data
);

  // ==========================================================================
  // Requests and results
  // ==========================================================================

  ring_request_t requests [$];
  ring_result_t  results [$];
  int       completed = 0;
  int       errors = 0;
  int       printed = 0;
  longint   ring_cycle = 0;
  int       pass_permille = 0;
  int       timeout_cycles = 400;
  int       latency_min = 1000;
  int       latency_max = 0;
  int       holdoff = 0;

  // Every request carries a tag, numbered in push order, and its result
  // carries the same tag. sent_tag is the tag of the last request frame
  // driven in full.
  int       issued = 0;
  int       sent_tag = -1;

  // A frame whose header reaches the node at the second edge after a ring
  // reset release, one edge before the node takes inputs, must be dropped
  // whole, and the next frame must pass. Its data words are random, and
  // +release_data=header shapes the first as a read request header instead.
  bit       release_frame = 0;
  int       release_edges = 0;
  int       release_frames_sent = 0;
  bit       release_random = 1;

  initial begin
    string text;
    if ($value$plusargs("release_data=%s", text)) release_random = text != "header";
  end

  // The node launches its response five ring cycles after it samples the
  // last request word, so the master samples it six edges later.
  localparam int RESPONSE_LATENCY = 6;

  // A passing word crosses the input and the output port registers, so it
  // is sampled two edges after it entered, and a response may hold it three
  // cycles more.
  localparam int PASS_LATENCY   = 2;
  localparam int PASS_DELAY_MAX = 3;

  function automatic void fail(string text);
    errors++;
    if (printed++ < 40) $display("BENCH ERROR ring cycle %0d: %s", ring_cycle, text);
  endfunction

  // ==========================================================================
  // Accesses in flight
  // ==========================================================================

  typedef struct {
    ring_request_t request;
    bit       behind;
    bit       quiet;
    longint   sent;
    longint   start;
    bit       reset_overlap;
    bit       reset_cover;
  } flight_t;

  typedef struct {
    logic [15:0] words [3];
    longint      entered;
    bit          pass;
  } frame_t;

  flight_t  flights [$];
  frame_t   send_frames [$];
  frame_t   passing [$];
  int       send_word = 0;
  int       idle_run = 1;
  logic [15:0] out_words [$];
  longint      out_start;
  int          pass_index = 0;

  always @(negedge core_rst_n) begin
    foreach (flights[i]) flights[i].reset_overlap = 1;
  end

  always @(posedge core_rst_n) begin
    foreach (flights[i]) flights[i].reset_cover = 0;
  end

  // Ring reset abandons every access in flight
  always @(negedge ring_rst_n) begin
    ring_result_t result;
    foreach (flights[i]) begin
      result            = '{default: '0};
      result.write      = flights[i].request.write;
      result.address    = flights[i].request.address;
      result.wdata      = flights[i].request.wdata;
      result.tag        = flights[i].request.tag;
      result.abandoned  = 1;
      results.push_back(result);
      completed++;
    end
    flights.delete();
    send_frames.delete();
    send_word = 0;
    while (passing.size() > pass_index) void'(passing.pop_back());
    out_words.delete();
  end

  function automatic void queue_frame(logic [15:0] header, logic [31:0] data, bit pass);
    frame_t frame;
    frame.words[0] = header;
    frame.words[1] = data[31:16];
    frame.words[2] = data[15:0];
    frame.entered  = -1;
    frame.pass     = pass;
    send_frames.push_back(frame);
  endfunction

  function automatic void start_request(ring_request_t request);
    flight_t flight;
    flight.request       = request;
    flight.behind        = flights.size() > 0;
    flight.quiet         = pass_permille == 0 && flights.size() == 0;
    flight.sent          = -1;
    flight.start         = ring_cycle;
    flight.reset_overlap = core_rst_n !== 1'b1;
    flight.reset_cover   = core_rst_n !== 1'b1;
    flights.push_back(flight);
    queue_frame({4'd1, request.write ? 2'd1 : 2'd0, 2'd0, request.address}, request.wdata, 0);
  endfunction

  // A frame for another node, or a response, that must pass unchanged
  function automatic void start_passing(logic [15:0] header = '0);
    frame_t frame;
    logic [3:0] node;
    logic [1:0] op;
    node = 4'($urandom_range(2, 15));
    op   = 2'($urandom_range(3));
    frame.words[0] = header != '0 ? header : {node, op, 2'($urandom_range(3)), 8'($urandom)};
    frame.words[1] = 16'($urandom);
    frame.words[2] = 16'($urandom);
    frame.entered  = -1;
    passing.push_back(frame);
    queue_frame(frame.words[0], {frame.words[1], frame.words[2]}, 1);
  endfunction

  // ==========================================================================
  // Ring output
  // ==========================================================================


  function automatic void take_frame(logic [15:0] header, logic [15:0] high, logic [15:0] low);
    ring_result_t result;
    int      found;
    if (header[15:12] != 4'd1 || (pass_index < passing.size() && passing[pass_index].words[0] == header)) begin
      if (pass_index >= passing.size()) begin
        fail($sformatf("unexpected frame %04h %04h %04h on the ring", header, high, low));
        return;
      end
      if (passing[pass_index].words[0] != header || passing[pass_index].words[1] != high ||
          passing[pass_index].words[2] != low) begin
        fail($sformatf("passing frame changed or reordered: %04h %04h %04h, expected %04h %04h %04h", header, high, low,
                       passing[pass_index].words[0], passing[pass_index].words[1], passing[pass_index].words[2]));
      end else if (out_start - passing[pass_index].entered > PASS_LATENCY + PASS_DELAY_MAX) begin
        fail($sformatf("passing frame %04h delayed %0d ring cycles", header, out_start - passing[pass_index].entered));
      end
      pass_index++;
      return;
    end
    if (header[11:10] < 2'd2) begin
      fail($sformatf("request frame %04h left the node", header));
      return;
    end
    found = -1;
    foreach (flights[i]) begin
      if (found < 0 && flights[i].request.address == header[7:0] && flights[i].request.write == (header[11:10] == 2'd3)) found = i;
    end
    if (found < 0) begin
      fail($sformatf("response %04h matches no access in flight", header));
      return;
    end
    result.write         = flights[found].request.write;
    result.address       = flights[found].request.address;
    result.wdata         = flights[found].request.wdata;
    result.status        = header[9:8];
    result.rdata         = {high, low};
    result.reset_overlap = flights[found].reset_overlap;
    result.reset_cover   = flights[found].reset_cover && core_rst_n !== 1'b1;
    result.check_read    = flights[found].request.check_read;
    result.abandoned     = 0;
    result.behind        = flights[found].behind;
    result.tag           = flights[found].request.tag;
    if (flights[found].quiet && flights[found].sent > 0 && !flights[found].reset_overlap) begin
      if (int'(out_start - flights[found].sent) < latency_min) latency_min = int'(out_start - flights[found].sent);
      if (int'(out_start - flights[found].sent) > latency_max) latency_max = int'(out_start - flights[found].sent);
      if (out_start - flights[found].sent != RESPONSE_LATENCY) begin
        fail($sformatf("response to %02h sampled %0d ring edges after the request's last word, expected %0d",
                       header[7:0], out_start - flights[found].sent, RESPONSE_LATENCY));
      end
    end
    if (result.status == 2'd1) holdoff = 6;
    flights.delete(found);
    results.push_back(result);
    completed++;
  endfunction

  // ==========================================================================
  // One step per ring edge
  // ==========================================================================

  initial begin
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  end

  function automatic void push(bit write, logic [7:0] address, logic [31:0] wdata, bit check_read, bit follow,
                               bit drop_ok = 0);
    ring_request_t request;
    request.write      = write;
    request.address    = address;
    request.wdata      = wdata;
    request.check_read = check_read;
    request.follow     = follow;
    request.drop_ok    = drop_ok;
    request.tag        = issued++;
    requests.push_back(request);
  endfunction

  bit trace = 0;

  initial trace = $test$plusargs("trace_ring");

  always @(posedge ring_clk) begin
    ring_request_t request;
    ring_result_t  lost;
    ring_cycle++;
    if (trace) $display("trace ring %0d in %b %04h out %b %04h", ring_cycle, ring_in_valid, ring_in_data, ring_out_valid, ring_out_data);

    // output frames, three consecutive valid words each
    if (ring_out_valid === 1'b1 && ring_rst_n === 1'b1) begin
      if (out_words.size() == 0) out_start = ring_cycle;
      out_words.push_back(ring_out_data);
      if (out_words.size() == 3) begin
        take_frame(out_words[0], out_words[1], out_words[2]);
        out_words.delete();
      end
    end else if (out_words.size() != 0) begin
      fail("ring frame interrupted by an idle cycle");
      out_words.delete();
    end

    // passing frames are never dropped
    if (pass_index < passing.size() && passing[pass_index].entered >= 0 && out_words.size() == 0 &&
        ring_cycle - passing[pass_index].entered > PASS_LATENCY + PASS_DELAY_MAX + 3) begin
      fail($sformatf("passing frame %04h %04h %04h never left the node", passing[pass_index].words[0],
                     passing[pass_index].words[1], passing[pass_index].words[2]));
      pass_index++;
    end

    foreach (flights[i]) begin
      if (ring_cycle - flights[i].start > timeout_cycles) begin
        if (!flights[i].request.drop_ok) fail($sformatf("no response to the access of register %02h", flights[i].request.address));
        lost            = '{default: '0};
        lost.address    = flights[i].request.address;
        lost.write      = flights[i].request.write;
        lost.tag        = flights[i].request.tag;
        lost.timed_out  = 1;
        results.push_back(lost);
        completed++;
        flights.delete(i);
        break;
      end
    end

    if (ring_rst_n !== 1'b1) release_edges = 0;
    else if (release_edges < 8) release_edges++;

    if (ring_rst_n !== 1'b1) begin
      ring_in_valid <= 1'b0;
      idle_run = 0;
    end else if (release_frame && release_edges >= 1 && release_edges <= 3) begin
      ring_in_valid <= 1'b1;
      case (release_edges)
        1:       ring_in_data <= {4'd9, 2'd0, 2'd0, 8'h5A};
        2:       ring_in_data <= release_random ? 16'($urandom) : {4'd1, 2'd0, 2'd0, 8'h07};
        default: ring_in_data <= 16'($urandom);
      endcase
      idle_run = 0;
      if (release_edges == 3) begin
        release_frame = 0;
        release_frames_sent++;
      end
    end else if (send_frames.size() > 0 && (send_word > 0 || idle_run >= 1)) begin
      if (send_word == 0 && send_frames[0].pass) begin
        foreach (passing[i]) if (passing[i].entered < 0) begin
          passing[i].entered = ring_cycle + 1;
          break;
        end
      end
      ring_in_valid <= 1'b1;
      ring_in_data  <= send_frames[0].words[send_word];
      idle_run = 0;
      send_word++;
      if (send_word == 3) begin
        send_word = 0;
        if (!send_frames[0].pass) begin
          foreach (flights[i]) if (flights[i].sent < 0) begin
            flights[i].sent = ring_cycle + 1;
            sent_tag        = flights[i].request.tag;
            break;
          end
        end
        void'(send_frames.pop_front());
      end
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data  <= 16'($urandom);
      idle_run++;
      if (holdoff > 0) holdoff--;
      if (send_frames.size() == 0 && flights.size() == 0 && requests.size() > 0 && holdoff == 0) begin
        request = requests.pop_front();
        start_request(request);
        while (request.follow && requests.size() > 0) begin
          request = requests.pop_front();
          start_request(request);
        end
      end else if (send_frames.size() == 0 && pass_permille > 0 && int'($urandom_range(999)) < pass_permille) begin
        start_passing();
      end
    end
  end

endmodule
