// AXI4 slave with host memory, random latency and back-pressure, and AXI rule checks.
module nsb_tb_host_memory (
  input              clk_core,
  input              tick,              // reference clk_host edge
  input              reset_n,           // rst_host_n as driven

  input      [3:0]   axi_arid,
  input      [63:0]  axi_araddr,
  input      [7:0]   axi_arlen,
  input      [2:0]   axi_arsize,
  input      [1:0]   axi_arburst,
  input              axi_arvalid,
  output reg         axi_arready,
  output reg [3:0]   axi_rid,
  output reg [255:0] axi_rdata,
  output reg [1:0]   axi_rresp,
  output reg         axi_rlast,
  output reg         axi_rvalid,
  input              axi_rready,
  input      [3:0]   axi_awid,
  input      [63:0]  axi_awaddr,
  input      [7:0]   axi_awlen,
  input      [2:0]   axi_awsize,
  input      [1:0]   axi_awburst,
  input              axi_awvalid,
  output reg         axi_awready,
  input      [255:0] axi_wdata,
  input      [31:0]  axi_wstrb,
  input              axi_wlast,
  input              axi_wvalid,
  output reg         axi_wready,
  output reg [3:0]   axi_bid,
  output reg [1:0]   axi_bresp,
  output reg         axi_bvalid,
  input              axi_bready
);

import nsb_tb_random::*;

// SETTINGS
// Latency in clk_host cycles and back-pressure in percent, set by the tests.
localparam int RREADY_IDLE_LOW_MOST = 7;   // one less than the pair hold
int latency_min;
int latency_max;
int ready_gap_pct;
int valid_gap_pct;
int b_latency_min;
int b_latency_max;
bit pair_bursts;                           // serve data bursts of one staging pair back to back
bit aw_held;                               // axi_awready low while set
bit interleave_reads;                      // beats of different IDs take turns, one beat each
bit held_pair_first;                       // with interleave_reads, the pair whose burst just ended goes first
int beat_spacing;                          // clk_host cycles with axi_rvalid low after each beat taken
bit burst_ready_check;                     // fail on axi_rready low for a beat while a burst is under way

// OUTSTANDING READS
longint read_addr[$];
int     read_id[$];
int     read_len[$];
longint read_due[$];
int     read_serial[$];
int     read_beat[$];                      // beats of each read already taken

// OUTSTANDING WRITES
longint     write_addr[$];
int         write_id[$];
int         write_len[$];
bit [255:0] wbeat_data[$];
bit [31:0]  wbeat_strb[$];
bit         wbeat_last[$];
longint     resp_addr[$];
int         resp_id[$];
int         resp_len[$];
longint     resp_due[$];

// Beats of completed write bursts wait here until their response.
bit [255:0] held_data[$];
bit [31:0]  held_strb[$];

// ERROR INJECTION
longint error_read_low[$];
longint error_read_high[$];
bit [1:0] error_read_resp[$];
longint error_write_low[$];
longint error_write_high[$];
bit [1:0] error_write_resp[$];

// CHANNEL STATE
longint host_cycle;
int     reset_ticks;
int     current_read;                      // index into read queues, -1 when none
int     current_beat;
int     serial_counter;
int     last_read_id;
longint interleaved_beats;                 // beats taken while another ID's burst was unfinished
longint burst_ready_misses;                // cycles failed by burst_ready_check
longint held_pair_offers;                  // beats offered inside their pair's hold with another burst under way
longint next_beat_cycle;
bit     burst_open[16];
int     last_data_pair;
int     pair_guard[4];
int     rready_idle_low;                   // cycles of axi_rready low so far with no read in flight
bit     was_arvalid_waiting;
bit     was_awvalid_waiting;
bit     was_wvalid_waiting;
bit [3:0]  held_arid;
bit [63:0] held_araddr;
bit [7:0]  held_arlen;
bit [3:0]  held_awid;
bit [63:0] held_awaddr;
bit [7:0]  held_awlen;
bit [255:0] held_wdata;
bit [31:0]  held_wstrb;
bit         held_wlast;

// Transfers seen at the edge take effect on the outputs after the drive delay.
bit     read_taken;
bit     response_taken;

real drive_delay;
random_stream random = new(STREAM_HOST_MEMORY);

initial begin
  real period;
  period = 1.111;
  void'($value$plusargs("period_ns=%f", period));
  drive_delay = period * 0.15;
  latency_min = 2;
  latency_max = 24;
  ready_gap_pct = 25;
  valid_gap_pct = 20;
  b_latency_min = 2;
  b_latency_max = 20;
  pair_bursts = 0;
  aw_held = 0;
  interleave_reads = $test$plusargs("interleave_reads");
  held_pair_first = 0;
  beat_spacing = 0;
  burst_ready_check = 0;
  last_read_id = 0;
  interleaved_beats = 0;
  burst_ready_misses = 0;
  held_pair_offers = 0;
  next_beat_cycle = 0;
  for (int k = 0; k < 16; k++)
    burst_open[k] = 0;
  host_cycle = 0;
  reset_ticks = 0;
  current_read = -1;
  current_beat = 0;
  serial_counter = 0;
  last_data_pair = -1;
  for (int k = 0; k < 4; k++)
    pair_guard[k] = 0;
  rready_idle_low = 0;
  was_arvalid_waiting = 0;
  was_awvalid_waiting = 0;
  was_wvalid_waiting = 0;
  held_arid = 0;
  held_araddr = 0;
  held_arlen = 0;
  held_awid = 0;
  held_awaddr = 0;
  held_awlen = 0;
  held_wdata = 0;
  held_wstrb = 0;
  held_wlast = 0;
  read_taken = 0;
  response_taken = 0;
  axi_arready = 0;
  axi_rid = 0;
  axi_rdata = 0;
  axi_rresp = 0;
  axi_rlast = 0;
  axi_rvalid = 0;
  axi_awready = 0;
  axi_wready = 0;
  axi_bid = 0;
  axi_bresp = 0;
  axi_bvalid = 0;
end

// ERROR SETUP
function automatic void inject_read_error(longint low, longint high, bit [1:0] resp);
  error_read_low.push_back(low);
  error_read_high.push_back(high);
  error_read_resp.push_back(resp);
endfunction

function automatic void inject_write_error(longint low, longint high, bit [1:0] resp);
  error_write_low.push_back(low);
  error_write_high.push_back(high);
  error_write_resp.push_back(resp);
endfunction

function automatic void clear_errors();
  error_read_low.delete();
  error_read_high.delete();
  error_read_resp.delete();
  error_write_low.delete();
  error_write_high.delete();
  error_write_resp.delete();
endfunction

// Every injected error answers one access and is then removed.
function automatic bit [1:0] take_read_error(longint low, longint high);
  for (int k = 0; k < error_read_low.size(); k++) begin
    if (low <= error_read_high[k] && high >= error_read_low[k]) begin
      bit [1:0] resp;
      resp = error_read_resp[k];
      error_read_low.delete(k);
      error_read_high.delete(k);
      error_read_resp.delete(k);
      return resp;
    end
  end
  return 2'b00;
endfunction

function automatic bit [1:0] take_write_error(longint low, longint high);
  for (int k = 0; k < error_write_low.size(); k++) begin
    if (low <= error_write_high[k] && high >= error_write_low[k]) begin
      bit [1:0] resp;
      resp = error_write_resp[k];
      error_write_low.delete(k);
      error_write_high.delete(k);
      error_write_resp.delete(k);
      return resp;
    end
  end
  return 2'b00;
endfunction

function automatic bit chance(int percent);
  return random.chance(percent);
endfunction

function automatic longint random_latency(int low, int high);
  if (high <= low)
    return low;
  return low + random.below(high - low + 1);
endfunction

function automatic bit is_quiet();
  return read_addr.size() == 0 && write_addr.size() == 0 && resp_addr.size() == 0 &&
         wbeat_data.size() == 0 && !axi_rvalid && !axi_bvalid;
endfunction

// BURST RULES
function automatic void check_burst(string channel, bit [3:0] id, bit [63:0] address, bit [7:0] length,
                                    bit [2:0] size, bit [1:0] burst);
  longint first_page;
  longint last_page;
  if (size != 3'd5)
    nsb_tb.fail($sformatf("%s id %0d: size %0d, expected 5", channel, id, size));
  if (burst != 2'd1)
    nsb_tb.fail($sformatf("%s id %0d: burst type %0d, expected INCR", channel, id, burst));
  first_page = address >> 12;
  last_page = (((address >> 5) + length) << 5) >> 12;
  if (first_page != last_page)
    nsb_tb.fail($sformatf("%s id %0d: burst at %h of %0d beats crosses 4 KiB", channel, id, address, length + 1));
  if (channel == "AR") begin
    if (id == 0 && (length != 1 || address[5:0] != 0))
      nsb_tb.fail($sformatf("AR id 0 at %h len %0d: SQE fetch must be 2 beats at a 64-byte slot", address, length));
    if (id == 1 && (length != 0 || address[4:0] != 0))
      nsb_tb.fail($sformatf("AR id 1 at %h len %0d: PRP list read must be 1 aligned beat", address, length));
  end else begin
    if (id == 0 && (length != 0 || address[3:0] != 0))
      nsb_tb.fail($sformatf("AW id 0 at %h len %0d: CQE write must be 1 beat at a 16-byte slot", address, length));
    if (id == 1)
      nsb_tb.fail($sformatf("AW id 1 at %h: id 1 is for PRP list reads only", address));
  end
  if (id >= 2 && id <= 7)
    nsb_tb.fail($sformatf("%s at %h uses unassigned id %0d", channel, address, id));
  if (id >= 8 && length > 15)
    nsb_tb.fail($sformatf("%s id %0d at %h: %0d beats, at most 16", channel, id, address, length + 1));
endfunction

function automatic int pair_of_id(int id);
  if (id < 8)
    return -1;
  return (id - 8) / 2;
endfunction

// READ SCHEDULING
// The oldest read of each ID is eligible once due; one is picked at random,
// or a data burst for the pair served last when pair_bursts is set. With
// interleave_reads the pick is made again for every beat.
function automatic int pick_read();
  int candidates[$];
  bit id_seen[16];
  for (int k = 0; k < 16; k++)
    id_seen[k] = 0;
  for (int k = 0; k < read_addr.size(); k++) begin
    if (!id_seen[read_id[k]]) begin
      id_seen[read_id[k]] = 1;
      if (read_due[k] <= host_cycle)
        candidates.push_back(k);
    end
  end
  if (candidates.size() == 0)
    return -1;

  // Interleaving: the next ID after the one served last, in ID order
  if (interleave_reads) begin
    int best;
    if (held_pair_first && last_data_pair >= 0 && pair_guard[last_data_pair] > 1)
      foreach (candidates[k])
        if (pair_of_id(read_id[candidates[k]]) == last_data_pair && read_id[candidates[k]] != last_read_id)
          return candidates[k];
    best = candidates[0];
    foreach (candidates[k])
      if ((read_id[candidates[k]] - last_read_id + 15) % 16 < (read_id[best] - last_read_id + 15) % 16)
        best = candidates[k];
    return best;
  end
  if (pair_bursts && last_data_pair >= 0)
    foreach (candidates[k])
      if (pair_of_id(read_id[candidates[k]]) == last_data_pair)
        return candidates[k];
  return candidates[random.below(candidates.size())];
endfunction

function automatic void present_read_beat();
  longint address;
  longint line;
  bit [1:0] resp;
  address = read_addr[current_read];
  line = (address >>> 5) + current_beat;
  if (pair_of_id(read_id[current_read]) >= 0 && pair_guard[pair_of_id(read_id[current_read])] > 1)
    foreach (burst_open[k])
      if (burst_open[k] && k != read_id[current_read]) begin
        held_pair_offers++;
        break;
      end
  last_read_id = read_id[current_read];
  axi_rid = 4'(read_id[current_read]);
  axi_rdata = nsb_tb.read_line(line);
  resp = take_read_error(line << 5, (line << 5) + 31);
  axi_rresp = resp;
  axi_rlast = current_beat == read_len[current_read];
  axi_rvalid = 1;
endfunction

// WRITE COMPLETION
function automatic void finish_write_bursts();
  while (write_addr.size() > 0 && wbeat_data.size() >= write_len[0] + 1) begin
    int first;

    // A wlast before the end of the burst puts W out of step with AW; the
    // beats up to it are dropped so that later bursts are checked again.
    for (int k = 0; k < write_len[0]; k++) begin
      if (wbeat_last[k]) begin
        nsb_tb.fail($sformatf("W id %0d at %h: wlast on beat %0d of %0d, W out of step with AW", write_id[0],
                              write_addr[0], k + 1, write_len[0] + 1));
        for (int drop = 0; drop <= k; drop++) begin
          void'(wbeat_data.pop_front());
          void'(wbeat_strb.pop_front());
          void'(wbeat_last.pop_front());
        end
        return;
      end
    end
    if (!wbeat_last[write_len[0]])
      nsb_tb.fail($sformatf("W id %0d at %h: no wlast on beat %0d", write_id[0], write_addr[0], write_len[0] + 1));
    first = held_data.size();
    for (int k = 0; k <= write_len[0]; k++) begin
      held_data.push_back(wbeat_data[0]);
      held_strb.push_back(wbeat_strb[0]);
      wbeat_data.delete(0);
      wbeat_strb.delete(0);
      wbeat_last.delete(0);
    end
    for (int k = 0; k <= write_len[0]; k++)
      nsb_tb.on_write_beat(write_id[0], write_addr[0], k, held_data[first + k], held_strb[first + k]);
    nsb_tb.on_write_data(write_id[0], write_addr[0], write_len[0], held_data[first], held_strb[first]);
    resp_addr.push_back(write_addr[0]);
    resp_id.push_back(write_id[0]);
    resp_len.push_back(write_len[0]);
    resp_due.push_back(host_cycle + random_latency(b_latency_min, b_latency_max));
    write_addr.delete(0);
    write_id.delete(0);
    write_len.delete(0);
  end
endfunction

function automatic void drop_everything();
  read_addr.delete();
  read_id.delete();
  read_len.delete();
  read_due.delete();
  read_serial.delete();
  read_beat.delete();
  for (int k = 0; k < 16; k++)
    burst_open[k] = 0;
  write_addr.delete();
  write_id.delete();
  write_len.delete();
  wbeat_data.delete();
  wbeat_strb.delete();
  wbeat_last.delete();
  resp_addr.delete();
  resp_id.delete();
  resp_len.delete();
  resp_due.delete();
  held_data.delete();
  held_strb.delete();
  current_read = -1;
  current_beat = 0;
  next_beat_cycle = 0;
  last_data_pair = -1;
  for (int k = 0; k < 4; k++)
    pair_guard[k] = 0;
  rready_idle_low = 0;
  was_arvalid_waiting = 0;
  was_awvalid_waiting = 0;
  was_wvalid_waiting = 0;
endfunction

// CLK_HOST EDGE
always @(posedge clk_core) begin
  if (tick) begin
    host_cycle++;

    // Reset: the slave drops its transactions, and the block must stay quiet.
    if (!reset_n) begin
      reset_ticks++;
      if (reset_ticks >= 3)
        check_quiet_in_reset();
      drop_everything();
    end else begin
      if (reset_ticks >= 3)
        check_quiet_in_reset();
      reset_ticks = 0;
      sample_channels();
    end

    #(drive_delay);
    drive_channels();
  end
end

task automatic check_quiet_in_reset();
  if (axi_arvalid || axi_awvalid || axi_wvalid || axi_rready || axi_bready)
    nsb_tb.fail($sformatf("AXI valid or ready high in host reset (ar %b aw %b w %b r %b b %b)", axi_arvalid,
                          axi_awvalid, axi_wvalid, axi_rready, axi_bready));
endtask

task automatic sample_channels();
  // Source stability: a valid that was not taken must stay with its payload.
  if (was_arvalid_waiting && (!axi_arvalid || axi_arid != held_arid || axi_araddr != held_araddr ||
                              axi_arlen != held_arlen))
    nsb_tb.fail("AR valid withdrawn or changed before its transfer");
  if (was_awvalid_waiting && (!axi_awvalid || axi_awid != held_awid || axi_awaddr != held_awaddr ||
                              axi_awlen != held_awlen))
    nsb_tb.fail("AW valid withdrawn or changed before its transfer");
  if (was_wvalid_waiting && (!axi_wvalid || axi_wdata != held_wdata || axi_wstrb != held_wstrb ||
                             axi_wlast != held_wlast))
    nsb_tb.fail("W valid withdrawn or changed before its transfer");
  was_arvalid_waiting = axi_arvalid && !axi_arready;
  was_awvalid_waiting = axi_awvalid && !axi_awready;
  was_wvalid_waiting = axi_wvalid && !axi_wready;
  held_arid = axi_arid;
  held_araddr = axi_araddr;
  held_arlen = axi_arlen;
  held_awid = axi_awid;
  held_awaddr = axi_awaddr;
  held_awlen = axi_awlen;
  held_wdata = axi_wdata;
  held_wstrb = axi_wstrb;
  held_wlast = axi_wlast;

  // Release with no read in flight
  // The pair hold applies only to a pair with reads in flight. With none, axi_rready may be low
  // after a last beat and while the block's read buffer waits for the staging banks, but not
  // for the eight cycles of a hold.
  if (!axi_rready && read_addr.size() == 0) begin
    rready_idle_low++;
    if (rready_idle_low == RREADY_IDLE_LOW_MOST + 1)
      nsb_tb.fail($sformatf("axi_rready low for more than %0d clk_host cycles with no read in flight",
                            RREADY_IDLE_LOW_MOST));
  end else begin
    rready_idle_low = 0;
  end

  // Read address
  if (axi_arvalid && axi_arready) begin
    check_burst("AR", axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst);
    read_addr.push_back(axi_araddr);
    read_id.push_back(axi_arid);
    read_len.push_back(axi_arlen);
    read_due.push_back(host_cycle + random_latency(latency_min, latency_max));
    read_serial.push_back(serial_counter++);
    read_beat.push_back(0);
    nsb_tb.on_read_request(axi_arid, axi_araddr, axi_arlen);
  end

  // Read data waiting inside a burst
  // While a burst has had its first beat taken and not its last, neither the pair hold nor the
  // low cycle after a last beat applies. A full read buffer in the block also keeps axi_rready
  // low and cannot be seen here, so a run sets this check only where the beats come too slowly
  // to fill that buffer.
  if (burst_ready_check && axi_rvalid && !axi_rready) begin
    for (int k = 0; k < 16; k++) begin
      if (burst_open[k]) begin
        int open_read;
        open_read = 0;
        while (open_read + 1 < read_id.size() && read_id[open_read] != k)
          open_read++;
        burst_ready_misses++;
        nsb_tb.fail($sformatf("axi_rready low for a beat of ID %0d at clk_host cycle %0d while the burst of ID %0d at %h is under way (%0d of %0d beats taken)",
                              axi_rid, host_cycle, k, read_addr[open_read], read_beat[open_read],
                              read_len[open_read] + 1));
        break;
      end
    end
  end

  // Read data
  // A burst of a pair may follow that pair's last one within eight cycles only while
  // a burst of any ID is under way.
  for (int k = 0; k < 4; k++)
    if (pair_guard[k] > 0)
      pair_guard[k]--;
  if (axi_rvalid && axi_rready) begin
    int pair;
    bit under_way;
    pair = pair_of_id(axi_rid);
    under_way = 0;
    for (int k = 0; k < 16; k++)
      if (burst_open[k])
        under_way = 1;
    if (current_beat == 0 && pair >= 0 && pair_guard[pair] > 0 && !under_way)
      nsb_tb.fail($sformatf("R burst for pair %0d taken %0d clk_host cycles after the last one, expected 8 idle",
                            pair, 8 - pair_guard[pair]));
    nsb_tb.on_read_beat(axi_rid, read_addr[current_read], current_beat, axi_rresp, axi_rlast);
    for (int k = 0; k < 16; k++)
      if (k != axi_rid && burst_open[k]) begin
        interleaved_beats++;
        break;
      end
    burst_open[axi_rid] = !axi_rlast;
    if (axi_rlast) begin
      for (int k = 0; k < 4; k++)
        pair_guard[k] = 0;
      if (pair >= 0)
        pair_guard[pair] = 9;
      last_data_pair = pair;
      read_addr.delete(current_read);
      read_id.delete(current_read);
      read_len.delete(current_read);
      read_due.delete(current_read);
      read_serial.delete(current_read);
      read_beat.delete(current_read);
      current_read = -1;
      current_beat = 0;
    end else begin
      current_beat++;
      read_beat[current_read]++;
      if (interleave_reads)
        current_read = -1;
    end
    read_taken = 1;
    next_beat_cycle = host_cycle + beat_spacing;
  end

  // Write address and data
  if (axi_awvalid && axi_awready) begin
    check_burst("AW", axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst);
    write_addr.push_back(axi_awaddr);
    write_id.push_back(axi_awid);
    write_len.push_back(axi_awlen);
    nsb_tb.on_write_request(axi_awid, axi_awaddr, axi_awlen);
  end
  if (axi_wvalid && axi_wready) begin
    if (nsb_tb.verbose)
      $display("%0d W strb %h%s", nsb_tb.edge_count, axi_wstrb, axi_wlast ? " last" : "");
    wbeat_data.push_back(axi_wdata);
    wbeat_strb.push_back(axi_wstrb);
    wbeat_last.push_back(axi_wlast);
  end
  finish_write_bursts();

  // Write response: data lands in memory when its response is given.
  if (axi_bvalid && axi_bready) begin
    longint line;
    if (nsb_tb.verbose)
      $display("%0d B id %0d resp %0d", nsb_tb.edge_count, axi_bid, axi_bresp);
    line = resp_addr[0] >>> 5;
    if (axi_bresp == 2'b00)
      for (int k = 0; k <= resp_len[0]; k++)
        nsb_tb.write_masked(line + k, held_data[k], held_strb[k]);
    nsb_tb.on_write_response(resp_id[0], resp_addr[0], resp_len[0], axi_bresp, held_data[0], held_strb[0]);
    for (int k = 0; k <= resp_len[0]; k++) begin
      held_data.delete(0);
      held_strb.delete(0);
    end
    resp_addr.delete(0);
    resp_id.delete(0);
    resp_len.delete(0);
    resp_due.delete(0);
    response_taken = 1;
  end
endtask

task automatic drive_channels();
  if (read_taken)
    axi_rvalid = 0;
  if (response_taken)
    axi_bvalid = 0;
  read_taken = 0;
  response_taken = 0;
  if (!reset_n) begin
    axi_arready = 0;
    axi_awready = 0;
    axi_wready = 0;
    axi_rvalid = 0;
    axi_bvalid = 0;
    return;
  end

  axi_arready = !chance(ready_gap_pct);
  axi_awready = !chance(ready_gap_pct) && !aw_held;
  axi_wready = !chance(ready_gap_pct);

  // A beat once offered stays until taken.
  if (!axi_rvalid && host_cycle >= next_beat_cycle) begin
    if (current_read < 0) begin
      current_read = pick_read();
      current_beat = current_read < 0 ? 0 : read_beat[current_read];
    end
    if (current_read >= 0 && !chance(valid_gap_pct))
      present_read_beat();
  end

  // Responses go in write order, which keeps every ID in order.
  if (!axi_bvalid && resp_addr.size() > 0 && resp_due[0] <= host_cycle && !chance(valid_gap_pct)) begin
    longint low;
    longint high;
    low = resp_addr[0];
    high = ((resp_addr[0] >>> 5) + resp_len[0]) * 32 + 31;
    axi_bid = 4'(resp_id[0]);
    axi_bresp = take_write_error(low, high);
    axi_bvalid = 1;
  end
endtask

endmodule
