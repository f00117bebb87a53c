// SATA disk with native command queuing behind one FIS stream pair of the bridge.
module nsb_tb_disk #(
  parameter PORT = 0
) (
  input             clk_core,
  input             tick,                  // reference clk_sata edge
  input             reset_n,               // rst_sata_n as driven

  input      [31:0] tx_data,               // from the bridge
  input             tx_last,
  input             tx_valid,
  output reg        tx_ready,

  output reg [31:0] rx_data,               // to the bridge
  output reg        rx_last,
  output reg        rx_valid,
  input             rx_ready
);

import nsb_tb_random::*;

// FIS TYPES
localparam bit [7:0] FIS_H2D = 8'h27;
localparam bit [7:0] FIS_D2H = 8'h34;
localparam bit [7:0] FIS_ACTIVATE = 8'h39;
localparam bit [7:0] FIS_DMA_SETUP = 8'h41;
localparam bit [7:0] FIS_DATA = 8'h46;
localparam bit [7:0] FIS_SDB = 8'hA1;
localparam bit [7:0] FIS_PIO_SETUP = 8'h5F;

// CONTROL FIS KINDS
localparam int SEND_SIGNATURE = 0;
localparam int SEND_D2H_CLEAR = 1;
localparam int SEND_FLUSH_DONE = 2;
localparam int SEND_SDB = 3;
localparam int SEND_ACTIVATE = 4;
localparam int SEND_WRITE_SETUP = 5;
localparam int SEND_ERROR = 6;
localparam int SEND_LOG = 7;
localparam int SEND_FLUSH_ERROR = 8;

// REACTION TO AN ERROR FIS
localparam int ERROR_REACTION_CYCLES = 4;  // from the error's last dword to a command's first
localparam int DATA_FIS_FOLLOW_CYCLES = 2; // from the last dword of a Data FIS sent ahead

// TAG OUTCOMES REPORTED TO THE SCOREBOARD
localparam int DONE_OK = 0;
localparam int DONE_UNC = 1;
localparam int DONE_IDNF = 2;
localparam int DONE_ABORTED = 3;
localparam int DONE_LOST = 4;
localparam int DONE_OTHER = 5;

// TAG STATE
bit [31:0] tag_busy;                       // from H2D until its SDB is sent
bit [31:0] tag_acked;                      // D2H sent for it
bit [31:0] tag_data_done;
bit [31:0] tag_in_phase;
bit [31:0] tag_released;                   // past the hold count
bit [31:0] done_pending;                   // data done, SDB not yet sent
longint    tag_lba[32];
longint    tag_sectors[32];
bit        tag_write[32];
longint    tag_ready_at[32];

// COMMAND HANDSHAKE
bit     awaiting_d2h;
bit     signature_sent;
bit     signature_queued;
bit     signature_late;
longint reset_released_at;

// ERROR RECOVERY
bit     halted;
int     failed_tag;
bit [7:0] failed_error;
bit     log_queued;
bit     done_held;                         // Set Device Bits held back by the run
longint error_sent_at;
bit     error_in_flight;

// CONTROL QUEUE
int     control_kind[$];
longint control_arg[$];
longint control_due[$];

// RECEIVE FIS FROM THE DISK (rx)
bit [32:0] out_words[$];                   // {last, data} of the FIS being sent
int        out_kind;                       // -1 data, else a control kind
longint    out_arg;
bit        out_data_fis;
int        read_tag;                       // read data phase, -1 when idle
longint    read_offset;                    // dwords already queued
longint    read_total;
bit        read_span;                      // inside a read transfer, for stall counting

// TRANSMIT FIS FROM THE BRIDGE (tx)
bit [31:0] in_words[$];
int        write_tag;                      // write data phase, -1 when idle
int        write_state;                    // 0 idle, 1 setup queued, 2 data phase
bit        write_permit;                   // a Data FIS may come
longint    write_offset;
longint    write_total;
bit        write_span;
longint    tx_offered_at;                  // first dword of the FIS arriving now first offered
longint    data_fis_end_at;                // last dword of the latest Data FIS taken
bit        tx_was_waiting;
bit [31:0] tx_held_data;
bit        tx_held_last;

bit     rx_taken;                          // applied after the drive delay
longint sata_cycle;
int     reset_ticks;
bit     in_reset;
real    drive_delay;
random_stream random = new(STREAM_DISK + PORT);

initial begin
  real period;
  period = 1.111;
  void'($value$plusargs("period_ns=%f", period));
  drive_delay = period * 0.15;
  tx_ready = 1;
  rx_data = 0;
  rx_last = 0;
  rx_valid = 0;
  rx_taken = 0;
  sata_cycle = 0;
  reset_ticks = 0;
  in_reset = 1;
  clear_state();
end

function automatic void clear_state();
  tag_busy = 0;
  tag_acked = 0;
  tag_data_done = 0;
  tag_in_phase = 0;
  tag_released = 0;
  done_pending = 0;
  for (int k = 0; k < 32; k++) begin
    tag_lba[k] = 0;
    tag_sectors[k] = 0;
    tag_write[k] = 0;
    tag_ready_at[k] = 0;
  end
  awaiting_d2h = 0;
  signature_sent = 0;
  signature_queued = 0;
  signature_late = 0;
  reset_released_at = 0;
  halted = 0;
  failed_tag = -1;
  failed_error = 0;
  log_queued = 0;
  done_held = 0;
  error_sent_at = 0;
  error_in_flight = 0;
  control_kind.delete();
  control_arg.delete();
  control_due.delete();
  out_words.delete();
  out_kind = -1;
  out_arg = 0;
  out_data_fis = 0;
  read_tag = -1;
  read_offset = 0;
  read_total = 0;
  read_span = 0;
  in_words.delete();
  write_tag = -1;
  write_state = 0;
  write_permit = 0;
  write_offset = 0;
  write_total = 0;
  write_span = 0;
  tx_offered_at = 0;
  data_fis_end_at = 0;
  tx_was_waiting = 0;
  tx_held_data = 0;
  tx_held_last = 0;
endfunction

function automatic longint random_delay(int limit);
  if (limit <= 0)
    return 0;
  return random.below(limit + 1);
endfunction

function automatic void queue_control(int kind, longint arg, longint delay);
  control_kind.push_back(kind);
  control_arg.push_back(arg);
  control_due.push_back(sata_cycle + delay);
endfunction

function automatic bit is_quiet();
  return tag_busy == 0 && control_kind.size() == 0 && out_words.size() == 0 && read_tag < 0 &&
         write_state == 0 && !awaiting_d2h;
endfunction

function automatic int outstanding_count();
  return $countones(tag_busy);
endfunction

function automatic int acknowledged_count();
  return $countones(tag_busy & tag_acked);
endfunction

function automatic int done_count();
  return $countones(done_pending);
endfunction

// FIS BUILDERS
function automatic void push_word(bit [31:0] data, bit last);
  out_words.push_back({last, data});
endfunction

function automatic void build_d2h(bit [7:0] status, bit [7:0] error, bit signature);
  push_word({error, status, 8'h40, FIS_D2H}, 0);
  push_word(signature ? 32'h0000_0001 : 32'h0, 0);
  push_word(32'h0, 0);
  push_word(signature ? 32'h0000_0001 : 32'h0, 0);
  push_word(32'h0, 1);
endfunction

function automatic void build_sdb(bit [31:0] tags, bit error);
  bit [7:0] status;
  status = error ? 8'h41 : 8'h40;
  push_word({error ? failed_error : 8'h00, 1'b0, status[6:4], 1'b0, status[2:0], 8'h40, FIS_SDB}, 0);
  push_word(tags, 1);
endfunction

function automatic void build_dma_setup(int tag, bit to_host, bit auto_activate, longint bytes);
  push_word({16'h0, auto_activate, 1'b0, to_host, 5'h0, FIS_DMA_SETUP}, 0);
  push_word(32'(tag), 0);
  push_word(32'h0, 0);
  push_word(32'h0, 0);
  push_word(32'h0, 0);
  push_word(32'(bytes), 0);
  push_word(32'h0, 1);
endfunction

// Start the next FIS on the receive stream at a FIS boundary.
function automatic void start_next_fis();
  out_kind = -1;
  out_data_fis = 0;

  // A read data phase runs to its end without other FISes in between.
  if (read_tag >= 0 && read_offset < read_total) begin
    longint count;
    longint base;
    count = read_total - read_offset;
    if (count > 2048)
      count = 2048;
    base = tag_lba[read_tag] * 128 + read_offset;
    push_word({24'h0, FIS_DATA}, 0);
    for (longint k = 0; k < count; k++)
      push_word(nsb_tb.disk_word(PORT, base + k), k == count - 1);
    read_offset += count;
    out_data_fis = 1;
    read_span = 1;
    return;
  end

  // An error FIS set for a clk_sata cycle goes ahead of the control FISes
  // that wait, so that the run sets its timing.
  if (nsb_tb.disk_error_at[PORT] != 0 && nsb_tb.disk_error_at[PORT] <= sata_cycle && !halted) begin
    nsb_tb.disk_error_at[PORT] = 0;
    if (start_timed_error())
      return;
  end

  if (control_kind.size() > 0 && control_due[0] <= sata_cycle) begin
    int kind;
    longint arg;
    kind = control_kind.pop_front();
    arg = control_arg.pop_front();
    void'(control_due.pop_front());
    out_kind = kind;
    out_arg = arg;
    case (kind)
      SEND_SIGNATURE:
        build_d2h(8'h50, 8'h01, 1);
      SEND_D2H_CLEAR:
        build_d2h(8'h40, 8'h00, 0);
      SEND_FLUSH_DONE:
        build_d2h(8'h50, 8'h00, 0);
      SEND_FLUSH_ERROR:
        build_d2h(8'h51, 8'(arg), 0);
      SEND_SDB: begin
        // Completions that finished since the request go out together.
        if (done_pending == 0 || halted) begin
          out_kind = -1;
          return;
        end
        if (nsb_tb.disk_hold_done[PORT]) begin
          done_held = 1;
          out_kind = -1;
          return;
        end
        out_arg = done_pending;
        build_sdb(done_pending, 0);
      end
      SEND_ACTIVATE:
        push_word({24'h0, FIS_ACTIVATE}, 1);
      SEND_WRITE_SETUP: begin
        bit auto_activate;
        auto_activate = random.chance(nsb_tb.disk_auto_activate_pct);
        build_dma_setup(int'(arg), 0, auto_activate, tag_sectors[arg] * 512);
        out_arg = {auto_activate, 32'(arg)};
      end
      SEND_ERROR: begin
        if (nsb_tb.disk_fail_d2h[PORT])
          build_d2h(8'h41, failed_error, 0);
        else
          build_sdb(32'h0, 1);
      end
      SEND_LOG: begin
        push_word({8'h00, 8'h50, 8'h20, FIS_PIO_SETUP}, 0);
        push_word(32'h0, 0);
        push_word(32'h0, 0);
        push_word(32'h0, 0);
        push_word(32'd512, 1);
        push_word({24'h0, FIS_DATA}, 0);
        push_word({failed_error, 8'h41, 8'h00, 3'b000, 5'(failed_tag)}, 0);
        for (int k = 1; k < 128; k++)
          push_word(32'h0, k == 127);
      end
      default: ;
    endcase
    return;
  end

  // New data phases wait while the queue is stopped or being held. Reaching
  // the hold count releases every outstanding tag at once, so that tags whose
  // phase delay has not run out still start after the count falls again.
  if (!halted && !log_queued) begin
    if (outstanding_count() >= nsb_tb.disk_hold_count[PORT])
      tag_released |= tag_busy;
    pick_data_phase();
  end
endfunction

function automatic void pick_data_phase();
  int reads[$];
  int writes[$];
  for (int k = 0; k < 32; k++) begin
    if (tag_busy[k] && tag_released[k] && tag_acked[k] && !tag_data_done[k] && !tag_in_phase[k] &&
        tag_ready_at[k] <= sata_cycle &&
        !(tag_lba[k] >= nsb_tb.disk_park_low[PORT] && tag_lba[k] < nsb_tb.disk_park_high[PORT])) begin
      if (tag_write[k])
        writes.push_back(k);
      else
        reads.push_back(k);
    end
  end

  // An injected error stops the queue in place of that tag's data phase.
  foreach (reads[k])
    if (check_failure(reads[k]))
      return;
  foreach (writes[k])
    if (check_failure(writes[k]))
      return;

  if (write_state == 0 && writes.size() > 0) begin
    int tag;
    tag = writes[random.below(writes.size())];
    tag_in_phase[tag] = 1;
    write_tag = tag;
    write_state = 1;
    queue_control(SEND_WRITE_SETUP, tag, 0);
  end
  if (read_tag < 0 && reads.size() > 0) begin
    int tag;
    tag = reads[random.below(reads.size())];
    tag_in_phase[tag] = 1;
    read_tag = tag;
    read_offset = 0;
    read_total = tag_sectors[tag] * 128;
    read_span = 0;
    out_kind = -1;
    build_dma_setup(tag, 1, 0, tag_sectors[tag] * 512);
    if (nsb_tb.disk_stray_setup[PORT])
      send_stray_setup(tag);
  end
endfunction

// A second read DMA Setup, for another outstanding tag, right behind the one
// that opened the phase. The port must drop it and run the first phase.
function automatic void send_stray_setup(int running);
  for (int k = 0; k < 32; k++) begin
    if (k != running && tag_busy[k] && tag_acked[k] && !tag_write[k] && !tag_data_done[k] && !tag_in_phase[k]) begin
      build_dma_setup(k, 1, 0, tag_sectors[k] * 512);
      nsb_tb.disk_stray_setup[PORT] = 0;
      return;
    end
  end
endfunction

function automatic bit check_failure(int tag);
  int kind;
  kind = nsb_tb.disk_fail_kind[PORT];
  if (kind == 0 || tag_lba[tag] != nsb_tb.disk_fail_lba[PORT])
    return 0;
  nsb_tb.disk_fail_kind[PORT] = 0;
  halted = 1;
  failed_tag = tag;
  failed_error = kind == 1 ? 8'h40 : (kind == 2 ? 8'h10 : 8'h04);
  nsb_tb.disk_halted(PORT, 1);
  queue_control(SEND_ERROR, tag, 0);
  return 1;
endfunction

// The timed error fails the lowest tag that the disk has acknowledged.
function automatic bit start_timed_error();
  for (int k = 0; k < 32; k++) begin
    if (tag_busy[k] && tag_acked[k]) begin
      halted = 1;
      failed_tag = k;
      failed_error = 8'h40;
      nsb_tb.disk_halted(PORT, 1);
      out_kind = SEND_ERROR;
      out_arg = k;
      if (nsb_tb.disk_fail_d2h[PORT])
        build_d2h(8'h41, failed_error, 0);
      else
        build_sdb(32'h0, 1);
      return 1;
    end
  end
  nsb_tb.fail($sformatf("disk %0d: no acknowledged tag for the timed error FIS", PORT));
  return 0;
endfunction

// Actions once the last dword of a FIS has been taken.
function automatic void finish_sent_fis();
  if (out_data_fis) begin
    if (read_offset >= read_total) begin
      tag_data_done[read_tag] = 1;
      tag_in_phase[read_tag] = 0;
      done_pending[read_tag] = 1;
      queue_control(SEND_SDB, 0, random_delay(nsb_tb.disk_response_delay));
      read_tag = -1;
      read_span = 0;
    end
    return;
  end
  case (out_kind)
    SEND_SIGNATURE: begin
      signature_sent = 1;
      nsb_tb.disk_signature(PORT);
    end
    SEND_D2H_CLEAR: begin
      tag_acked[out_arg] = 1;
      awaiting_d2h = 0;
    end
    SEND_FLUSH_DONE: begin
      awaiting_d2h = 0;
      nsb_tb.disk_flush_done(PORT);
    end
    SEND_FLUSH_ERROR: begin
      awaiting_d2h = 0;
      nsb_tb.disk_flush_failed(PORT, 8'(out_arg));
    end
    SEND_SDB: begin
      for (int k = 0; k < 32; k++) begin
        if (out_arg[k]) begin
          tag_busy[k] = 0;
          tag_acked[k] = 0;
          tag_data_done[k] = 0;
          done_pending[k] = 0;
          nsb_tb.disk_tag_done(PORT, k, tag_lba[k], DONE_OK);
        end
      end
    end
    SEND_WRITE_SETUP: begin
      write_state = 2;
      write_offset = 0;
      write_total = tag_sectors[write_tag] * 128;
      write_permit = out_arg[32];
      if (!out_arg[32])
        queue_control(SEND_ACTIVATE, 0, nsb_tb.disk_activate_delay[PORT]);
    end
    SEND_ACTIVATE:
      write_permit = 1;
    SEND_ERROR: begin
      error_sent_at = sata_cycle;
      error_in_flight = 1;
      nsb_tb.disk_error_sent(PORT, sata_cycle);
    end
    SEND_LOG: begin
      for (int k = 0; k < 32; k++) begin
        if (tag_busy[k]) begin
          int outcome;
          outcome = DONE_ABORTED;
          if (k == failed_tag)
            outcome = failed_error == 8'h40 ? DONE_UNC : (failed_error == 8'h10 ? DONE_IDNF : DONE_OTHER);
          nsb_tb.disk_tag_done(PORT, k, tag_lba[k], outcome);
        end
      end
      tag_busy = 0;
      tag_acked = 0;
      tag_data_done = 0;
      tag_in_phase = 0;
      done_pending = 0;
      halted = 0;
      log_queued = 0;
      failed_tag = -1;
      error_in_flight = 0;
      awaiting_d2h = 0;
      nsb_tb.disk_halted(PORT, 0);
    end
    default: ;
  endcase
endfunction

// COMMANDS FROM THE BRIDGE
// A command after an error FIS is one that the port took on before its parser
// reported the error. Its first dword is offered by the fourth clk_sata edge
// after the error's last dword, or by the second after the last dword of a
// Data FIS that went out ahead of it.
function automatic void check_reaction(bit [7:0] command);
  longint latest;
  if (!error_in_flight)
    return;
  latest = error_sent_at + ERROR_REACTION_CYCLES;
  if (data_fis_end_at + DATA_FIS_FOLLOW_CYCLES > latest)
    latest = data_fis_end_at + DATA_FIS_FOLLOW_CYCLES;
  if (tx_offered_at > latest)
    nsb_tb.fail($sformatf("disk %0d: command %h offered %0d clk_sata cycles after the error FIS", PORT, command,
                          tx_offered_at - error_sent_at));
endfunction

function automatic void take_h2d();
  bit [7:0] command;
  bit [7:0] device;
  bit [47:0] lba;
  bit [15:0] features;
  bit [15:0] count;
  if (in_words.size() != 5) begin
    nsb_tb.fail($sformatf("disk %0d: Register H2D FIS of %0d dwords", PORT, in_words.size()));
    return;
  end
  if (!in_words[0][15]) begin
    nsb_tb.fail($sformatf("disk %0d: Register H2D FIS with C clear", PORT));
    return;
  end
  command = in_words[0][23:16];
  device = in_words[1][31:24];
  lba = {in_words[2][23:0], in_words[1][23:0]};
  features = {in_words[2][31:24], in_words[0][31:24]};
  count = in_words[3][15:0];
  if (!signature_sent)
    nsb_tb.fail($sformatf("disk %0d: command %h before the signature", PORT, command));
  if (awaiting_d2h)
    nsb_tb.fail($sformatf("disk %0d: command %h before the D2H FIS of the previous one", PORT, command));
  awaiting_d2h = 1;

  case (command)
    8'h60, 8'h61: begin
      int tag;
      longint sectors;
      tag = count[7:3];
      sectors = features == 0 ? 65536 : features;
      if (device[6] != 1'b1)
        nsb_tb.fail($sformatf("disk %0d: queued command with device %h", PORT, device));
      if (count[2:0] != 0 || count[15:8] != 0)
        nsb_tb.fail($sformatf("disk %0d: queued command count %h", PORT, count));
      if (tag_busy[tag])
        nsb_tb.fail($sformatf("disk %0d: tag %0d issued while outstanding", PORT, tag));
      check_reaction(command);
      if (log_queued)
        nsb_tb.fail($sformatf("disk %0d: queued command during READ LOG EXT", PORT));
      tag_busy[tag] = 1;
      tag_acked[tag] = 0;
      tag_data_done[tag] = 0;
      tag_in_phase[tag] = 0;
      tag_released[tag] = 0;
      tag_lba[tag] = lba;
      tag_sectors[tag] = sectors;
      tag_write[tag] = command == 8'h61;
      tag_ready_at[tag] = sata_cycle + random_delay(nsb_tb.disk_phase_delay);
      nsb_tb.disk_command(PORT, tag, command, lba, sectors, device[7], tx_offered_at);
      queue_control(SEND_D2H_CLEAR, tag, random_delay(nsb_tb.disk_response_delay) + nsb_tb.disk_answer_delay[PORT]);
    end
    8'hEA: begin
      check_reaction(command);
      if (tag_busy != 0)
        nsb_tb.fail($sformatf("disk %0d: FLUSH CACHE EXT with tags %h outstanding", PORT, tag_busy));
      if (device != 8'h40 || lba != 0 || features != 0 || count != 0)
        nsb_tb.fail($sformatf("disk %0d: FLUSH CACHE EXT fields device %h lba %h count %h", PORT, device, lba, count));
      nsb_tb.disk_flush_issued(PORT);
      if (nsb_tb.disk_flush_error[PORT] != 0) begin
        queue_control(SEND_FLUSH_ERROR, nsb_tb.disk_flush_error[PORT], random_delay(nsb_tb.disk_response_delay));
        nsb_tb.disk_flush_error[PORT] = 0;
      end else begin
        queue_control(SEND_FLUSH_DONE, 0, random_delay(nsb_tb.disk_response_delay));
      end
    end
    8'h2F: begin
      if (!halted)
        nsb_tb.fail($sformatf("disk %0d: READ LOG EXT without an error", PORT));
      if (lba[7:0] != 8'h10 || count != 1)
        nsb_tb.fail($sformatf("disk %0d: READ LOG EXT for log %h count %0d", PORT, lba[7:0], count));
      if (read_tag >= 0 || write_state != 0)
        nsb_tb.fail($sformatf("disk %0d: READ LOG EXT with a data phase running", PORT));
      if (halted && !error_in_flight)
        nsb_tb.fail($sformatf("disk %0d: READ LOG EXT before the error FIS was sent", PORT));
      log_queued = 1;
      queue_control(SEND_LOG, 0, random_delay(nsb_tb.disk_response_delay));
    end
    default:
      nsb_tb.fail($sformatf("disk %0d: unexpected command %h", PORT, command));
  endcase
endfunction

function automatic void take_data();
  longint count;
  count = in_words.size() - 1;
  if (write_state != 2 || !write_permit) begin
    nsb_tb.fail($sformatf("disk %0d: Data FIS of %0d dwords with no write data phase open", PORT, count));
    return;
  end
  if (count < 1 || count > 2048 || write_offset + count > write_total) begin
    nsb_tb.fail($sformatf("disk %0d: Data FIS of %0d dwords, %0d of %0d sent before", PORT, count, write_offset,
                          write_total));
    return;
  end
  for (longint k = 0; k < count; k++)
    nsb_tb.disk_write_word(PORT, tag_lba[write_tag] * 128 + write_offset + k, in_words[k + 1]);
  write_offset += count;
  write_permit = 0;
  if (write_offset < write_total) begin
    queue_control(SEND_ACTIVATE, 0, nsb_tb.disk_activate_delay[PORT]);
  end else begin
    tag_data_done[write_tag] = 1;
    tag_in_phase[write_tag] = 0;
    done_pending[write_tag] = 1;
    queue_control(SEND_SDB, 0, random_delay(nsb_tb.disk_response_delay));
    write_tag = -1;
    write_state = 0;
    write_span = 0;
  end
endfunction

function automatic void take_fis();
  if (in_words[0][7:0] == FIS_DATA)
    data_fis_end_at = sata_cycle;
  case (in_words[0][7:0])
    FIS_H2D:
      take_h2d();
    FIS_DATA:
      take_data();
    default:
      nsb_tb.fail($sformatf("disk %0d: FIS type %h from the bridge", PORT, in_words[0][7:0]));
  endcase
  in_words.delete();
endfunction

// CLK_SATA EDGE
always @(posedge clk_core) begin
  if (tick) begin
    sata_cycle++;
    if (!reset_n) begin
      reset_ticks++;
      if (reset_ticks >= 3 && (tx_valid || rx_ready))
        nsb_tb.fail($sformatf("port %0d: fis_tx_valid %b fis_rx_ready %b in sata reset", PORT, tx_valid, rx_ready));
      if (!in_reset) begin
        for (int k = 0; k < 32; k++)
          if (tag_busy[k])
            nsb_tb.disk_tag_done(PORT, k, tag_lba[k], DONE_LOST);
        if (halted)
          nsb_tb.disk_halted(PORT, 0);
      end
      in_reset = 1;
      clear_state();
    end else begin
      if (reset_ticks >= 3 && (tx_valid || rx_ready))
        nsb_tb.fail($sformatf("port %0d: fis_tx_valid %b fis_rx_ready %b in sata reset", PORT, tx_valid, rx_ready));
      reset_ticks = 0;
      if (in_reset) begin
        in_reset = 0;
        reset_released_at = sata_cycle;
      end
      sample_streams();
    end

    #(drive_delay);
    drive_streams();
  end
end

task automatic sample_streams();
  bit rx_moved;
  bit tx_moved;

  // Receive stream, disk to bridge
  rx_moved = rx_valid && rx_ready;
  tx_moved = tx_valid && tx_ready;
  if (nsb_tb.measure_window) begin
    if (read_span && rx_valid && !rx_ready)
      nsb_tb.count_stall(PORT, 0);
    if (rx_moved)
      nsb_tb.count_busy(PORT, 0);
  end
  if (rx_valid && !rx_ready && !signature_sent && out_kind == SEND_SIGNATURE && !signature_late &&
      sata_cycle > reset_released_at + 2 && nsb_tb.check_first_fis) begin
    nsb_tb.fail($sformatf("port %0d: signature not taken in the first cycles after sata reset", PORT));
    signature_late = 1;
  end
  if (rx_moved && nsb_tb.verbose)
    $display("%0d disk %0d sends %h%s", nsb_tb.edge_count, PORT, rx_data, rx_last ? " last" : "");
  if (tx_moved && nsb_tb.verbose)
    $display("%0d disk %0d takes %h%s", nsb_tb.edge_count, PORT, tx_data, tx_last ? " last" : "");
  if (rx_moved) begin
    bit last;
    last = out_words[0][32];
    void'(out_words.pop_front());
    if (last)
      finish_sent_fis();
    rx_taken = 1;
  end

  // Transmit stream, bridge to disk
  tx_moved = tx_valid && tx_ready;
  if (tx_was_waiting && (!tx_valid || tx_data != tx_held_data || tx_last != tx_held_last))
    nsb_tb.fail($sformatf("port %0d: fis_tx_valid withdrawn or data changed before its transfer", PORT));
  if (tx_valid && !tx_was_waiting && in_words.size() == 0)
    tx_offered_at = sata_cycle;
  tx_was_waiting = tx_valid && !tx_ready;
  tx_held_data = tx_data;
  tx_held_last = tx_last;
  if (nsb_tb.measure_window) begin
    if (write_span && !tx_valid && tx_ready)
      nsb_tb.count_stall(PORT, 1);
    if (tx_moved)
      nsb_tb.count_busy(PORT, 1);
  end
  if (tx_moved) begin
    if (in_words.size() == 0) begin
      if (tx_data[7:0] == FIS_DATA && write_state == 2)
        write_span = 1;
      if (tx_data[7:0] == FIS_DATA && (write_state != 2 || !write_permit))
        nsb_tb.fail($sformatf("disk %0d: Data FIS started before its DMA Setup or DMA Activate was sent", PORT));
    end
    in_words.push_back(tx_data);
    if (in_words.size() > 2049) begin
      nsb_tb.fail($sformatf("port %0d: FIS from the bridge longer than 2049 dwords", PORT));
      in_words.delete();
    end else if (tx_last) begin
      take_fis();
    end
  end
endtask

task automatic drive_streams();
  if (rx_taken)
    rx_valid = 0;
  rx_taken = 0;
  if (!reset_n) begin
    rx_valid = 0;
    tx_ready = 1;
    return;
  end

  // Signature after reset, unless the test holds it back.
  if (!signature_sent && !signature_queued && sata_cycle >= reset_released_at + nsb_tb.disk_signature_delay[PORT]) begin
    signature_queued = 1;
    queue_control(SEND_SIGNATURE, 0, 0);
  end

  if (done_held && !nsb_tb.disk_hold_done[PORT]) begin
    done_held = 0;
    queue_control(SEND_SDB, 0, 0);
  end

  if (!rx_valid) begin
    if (out_words.size() == 0)
      start_next_fis();
    if (out_words.size() > 0) begin
      rx_data = out_words[0][31:0];
      rx_last = out_words[0][32];
      rx_valid = 1;
    end
  end

  tx_ready = !random.chance(nsb_tb.disk_ready_gap_pct);
endtask

endmodule
