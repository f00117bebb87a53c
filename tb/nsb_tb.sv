// Self-checking top-level testbench of the NVMe-to-SATA bridge.
`timescale 1ns/1ps

module nsb_tb;

import nsb_tb_random::*;

localparam int NUM_QUEUES = 32;
localparam int MAX_COMMANDS = 16384;
localparam int FLUSH_SLACK_EDGES = 16;      // flush wait counter start and barrier register
localparam int CLASS_SLACK_FETCHES = 3;
localparam int END_DELETE_CYCLES = 200;
localparam int WARMUP_CYCLES = 8000;        // the command rate settles in about 4,000 clk_core cycles
localparam int WINDOW_CYCLES = 32000;

// STATUS CODES {DNR, SCT, SC}
localparam int ST_SUCCESS = 0;
localparam int ST_INVALID_OPCODE = (1 << 11) | 8'h01;
localparam int ST_INVALID_FIELD = (1 << 11) | 8'h02;
localparam int ST_DATA_TRANSFER = 8'h04;
localparam int ST_INTERNAL = 8'h06;
localparam int ST_ABORT = 8'h07;
localparam int ST_INVALID_NAMESPACE = (1 << 11) | 8'h0B;
localparam int ST_LBA_RANGE = (1 << 11) | 8'h80;
localparam int ST_UNRECOVERED = (2 << 8) | 8'h81;

// DISK OUTCOMES
localparam int DONE_NONE = -1;
localparam int DONE_OK = 0;
localparam int DONE_UNC = 1;
localparam int DONE_IDNF = 2;
localparam int DONE_ABORTED = 3;
localparam int DONE_LOST = 4;
localparam int DONE_OTHER = 5;

// PORTS OF THE BLOCK
reg          clk_core;
reg          div_sync;
reg          rst_core_n;
reg          rst_host_n;
reg          rst_sata_n;
reg          scan_en;
reg          scan_mode;
reg  [15:0]  scan_in;
wire [15:0]  scan_out;
reg  [63:0]  db_data;
reg          db_last;
reg          db_valid;
wire         db_ready;
wire [10:0]  msix_vector;
wire         msix_valid;
reg          msix_ready;
wire         err_fatal;
wire [3:0]   err_code;
wire [3:0]   axi_arid;
wire [63:0]  axi_araddr;
wire [7:0]   axi_arlen;
wire [2:0]   axi_arsize;
wire [1:0]   axi_arburst;
wire         axi_arvalid;
wire         axi_arready;
wire [3:0]   axi_rid;
wire [255:0] axi_rdata;
wire [1:0]   axi_rresp;
wire         axi_rlast;
wire         axi_rvalid;
wire         axi_rready;
wire [3:0]   axi_awid;
wire [63:0]  axi_awaddr;
wire [7:0]   axi_awlen;
wire [2:0]   axi_awsize;
wire [1:0]   axi_awburst;
wire         axi_awvalid;
wire         axi_awready;
wire [255:0] axi_wdata;
wire [31:0]  axi_wstrb;
wire         axi_wlast;
wire         axi_wvalid;
wire         axi_wready;
wire [3:0]   axi_bid;
wire [1:0]   axi_bresp;
wire         axi_bvalid;
wire         axi_bready;
wire [255:0] fis_tx_data;
wire [7:0]   fis_tx_last;
wire [7:0]   fis_tx_valid;
wire [7:0]   fis_tx_ready;
wire [255:0] fis_rx_data;
wire [7:0]   fis_rx_last;
wire [7:0]   fis_rx_valid;
wire [7:0]   fis_rx_ready;

nsb dut (
  .clk_core     (clk_core),
  .div_sync     (div_sync),
  .rst_core_n   (rst_core_n),
  .rst_host_n   (rst_host_n),
  .rst_sata_n   (rst_sata_n),
  .scan_en      (scan_en),
  .scan_mode    (scan_mode),
  .scan_in      (scan_in),
  .scan_out     (scan_out),
  .db_data      (db_data),
  .db_last      (db_last),
  .db_valid     (db_valid),
  .db_ready     (db_ready),
  .msix_vector  (msix_vector),
  .msix_valid   (msix_valid),
  .msix_ready   (msix_ready),
  .err_fatal    (err_fatal),
  .err_code     (err_code),
  .axi_arid     (axi_arid),
  .axi_araddr   (axi_araddr),
  .axi_arlen    (axi_arlen),
  .axi_arsize   (axi_arsize),
  .axi_arburst  (axi_arburst),
  .axi_arvalid  (axi_arvalid),
  .axi_arready  (axi_arready),
  .axi_rid      (axi_rid),
  .axi_rdata    (axi_rdata),
  .axi_rresp    (axi_rresp),
  .axi_rlast    (axi_rlast),
  .axi_rvalid   (axi_rvalid),
  .axi_rready   (axi_rready),
  .axi_awid     (axi_awid),
  .axi_awaddr   (axi_awaddr),
  .axi_awlen    (axi_awlen),
  .axi_awsize   (axi_awsize),
  .axi_awburst  (axi_awburst),
  .axi_awvalid  (axi_awvalid),
  .axi_awready  (axi_awready),
  .axi_wdata    (axi_wdata),
  .axi_wstrb    (axi_wstrb),
  .axi_wlast    (axi_wlast),
  .axi_wvalid   (axi_wvalid),
  .axi_wready   (axi_wready),
  .axi_bid      (axi_bid),
  .axi_bresp    (axi_bresp),
  .axi_bvalid   (axi_bvalid),
  .axi_bready   (axi_bready),
  .fis_tx_data  (fis_tx_data),
  .fis_tx_last  (fis_tx_last),
  .fis_tx_valid (fis_tx_valid),
  .fis_tx_ready (fis_tx_ready),
  .fis_rx_data  (fis_rx_data),
  .fis_rx_last  (fis_rx_last),
  .fis_rx_valid (fis_rx_valid),
  .fis_rx_ready (fis_rx_ready)
);

// REFERENCE PHASE
// Edge 0 is the clk_core edge that samples div_sync high. clk_host rises on
// even edges and clk_sata on multiples of four, from edge 4 on.
real    period_ns;
real    drive_delay;
bit     phase_known;
longint upcoming_edge;
longint edge_count;
wire    host_tick = phase_known && upcoming_edge >= 4 && upcoming_edge % 2 == 0;
wire    sata_tick = phase_known && upcoming_edge >= 4 && upcoming_edge % 4 == 0;

initial begin
  period_ns = 1.111;
  void'($value$plusargs("period_ns=%f", period_ns));
  drive_delay = period_ns * 0.15;
  clk_core = 0;
  forever #(period_ns / 2) clk_core = ~clk_core;
end

// MODELS
nsb_tb_host_memory u_host_memory (
  .clk_core    (clk_core),
  .tick        (host_tick),
  .reset_n     (rst_host_n),
  .axi_arid    (axi_arid),
  .axi_araddr  (axi_araddr),
  .axi_arlen   (axi_arlen),
  .axi_arsize  (axi_arsize),
  .axi_arburst (axi_arburst),
  .axi_arvalid (axi_arvalid),
  .axi_arready (axi_arready),
  .axi_rid     (axi_rid),
  .axi_rdata   (axi_rdata),
  .axi_rresp   (axi_rresp),
  .axi_rlast   (axi_rlast),
  .axi_rvalid  (axi_rvalid),
  .axi_rready  (axi_rready),
  .axi_awid    (axi_awid),
  .axi_awaddr  (axi_awaddr),
  .axi_awlen   (axi_awlen),
  .axi_awsize  (axi_awsize),
  .axi_awburst (axi_awburst),
  .axi_awvalid (axi_awvalid),
  .axi_awready (axi_awready),
  .axi_wdata   (axi_wdata),
  .axi_wstrb   (axi_wstrb),
  .axi_wlast   (axi_wlast),
  .axi_wvalid  (axi_wvalid),
  .axi_wready  (axi_wready),
  .axi_bid     (axi_bid),
  .axi_bresp   (axi_bresp),
  .axi_bvalid  (axi_bvalid),
  .axi_bready  (axi_bready)
);

for (genvar port = 0; port < 8; port++) begin : g_port
  nsb_tb_disk #(.PORT(port)) u_disk (
    .clk_core (clk_core),
    .tick     (sata_tick),
    .reset_n  (rst_sata_n),
    .tx_data  (fis_tx_data[32*port +: 32]),
    .tx_last  (fis_tx_last[port]),
    .tx_valid (fis_tx_valid[port]),
    .tx_ready (fis_tx_ready[port]),
    .rx_data  (fis_rx_data[32*port +: 32]),
    .rx_last  (fis_rx_last[port]),
    .rx_valid (fis_rx_valid[port]),
    .rx_ready (fis_rx_ready[port])
  );
end

// DISK SETTINGS, READ BY THE DISK MODELS
int     disk_phase_delay;
int     disk_response_delay;
int     disk_ready_gap_pct;
int     disk_auto_activate_pct;
longint disk_signature_delay[8];
int     disk_hold_count[8];
int     disk_answer_delay[8];               // clk_sata cycles added before the D2H FIS of a queued command
int     disk_activate_delay[8];             // clk_sata cycles before each DMA Activate
bit     disk_hold_done[8];                  // no Set Device Bits FIS while set
bit     disk_stray_setup[8];                // a stray read DMA Setup follows the next one
longint disk_park_low[8];                   // data phases of LBAs in [low, high) wait
longint disk_park_high[8];
longint disk_fail_lba[8];
int     disk_fail_kind[8];                  // 0 none, 1 UNC, 2 IDNF, 3 ABRT
int     disk_flush_error[8];                // error register of the next flush, 0 for success
bit     disk_fail_d2h[8];
longint disk_error_at[8];                   // clk_sata cycle of an error FIS on its own, 0 for none
bit     check_first_fis;

// RESULTS
int     error_count;
int     error_kinds[string];
bit     verbose;                            // +verbose prints every transfer
string  test_name;
bit     measure_window;
longint stall_count[8][2];
longint busy_count[8][2];
longint window_start_edge;
longint window_end_edge;
longint window_ncq_issued;
longint window_flushes_done;

// QUEUE MODEL (index 1 to NUM_QUEUES)
bit     sq_created[NUM_QUEUES + 1];
longint sq_base[NUM_QUEUES + 1];
int     sq_size[NUM_QUEUES + 1];
int     sq_cq[NUM_QUEUES + 1];
int     sq_tail[NUM_QUEUES + 1];            // written by the bench
int     sq_tail_accepted[NUM_QUEUES + 1];
longint sq_tail_edge[NUM_QUEUES + 1];        // edge of the last tail doorbell taken
int     sq_head_seen[NUM_QUEUES + 1];       // from CQEs
int     sq_next_cid[NUM_QUEUES + 1];
bit     sq_may_drop[NUM_QUEUES + 1];
longint sq_deleted_edge[NUM_QUEUES + 1];    // edge that took the delete packet, 0 for none
longint sq_deleted_base[NUM_QUEUES + 1];
int     sq_deleted_size[NUM_QUEUES + 1];
bit     cq_created[NUM_QUEUES + 1];
longint cq_base[NUM_QUEUES + 1];
int     cq_size[NUM_QUEUES + 1];
bit     cq_ien[NUM_QUEUES + 1];
int     cq_vector[NUM_QUEUES + 1];
int     cq_tail[NUM_QUEUES + 1];
bit     cq_phase[NUM_QUEUES + 1];
int     cq_aw_tail[NUM_QUEUES + 1];
int     cq_head[NUM_QUEUES + 1];            // consumed by the bench
int     cq_head_accepted[NUM_QUEUES + 1];
bit     cq_hold_head[NUM_QUEUES + 1];
longint cq_entries[NUM_QUEUES + 1];
longint retired_low[$];                     // queue memory deleted by a core reset
longint retired_high[$];
longint retired_after_edge;
int     cqe_aw_head[$];                     // CQ head when each CQE address was taken
longint cqe_aw_edge[$];                     // clk_core edge of each CQE address

// NAMESPACES AND SETTINGS
bit     ns_attached[9];
int     ns_port[9];
bit     ns_big[9];
int     mdts;

// COMMANDS
int     command_count;
int     open_commands;
int     cmd_sq[MAX_COMMANDS];
int     cmd_slot[MAX_COMMANDS];
int     cmd_cid[MAX_COMMANDS];
int     cmd_opcode[MAX_COMMANDS];
int     cmd_nsid[MAX_COMMANDS];
int     cmd_port[MAX_COMMANDS];
longint cmd_slba[MAX_COMMANDS];
int     cmd_nlb[MAX_COMMANDS];
longint cmd_disk_lba[MAX_COMMANDS];
longint cmd_sectors[MAX_COMMANDS];
longint cmd_bytes[MAX_COMMANDS];
longint cmd_prp1[MAX_COMMANDS];
bit     cmd_fua[MAX_COMMANDS];
int     cmd_fixed_status[MAX_COMMANDS];     // -1 when the command goes to a disk
int     cmd_page_first[MAX_COMMANDS];
bit     cmd_posted[MAX_COMMANDS];
bit     cmd_done[MAX_COMMANDS];
int     cmd_fetches[MAX_COMMANDS];
bit     cmd_at_disk[MAX_COMMANDS];
int     cmd_outcome[MAX_COMMANDS];
bit     cmd_axi_error[MAX_COMMANDS];
bit     cmd_allow_abort[MAX_COMMANDS];
bit     cmd_dropped[MAX_COMMANDS];          // no CQE will come
bit     cmd_read_checked[MAX_COMMANDS];
longint cmd_flush_mark[MAX_COMMANDS];
bit     cmd_flush_ok[MAX_COMMANDS];         // judged when the CQE's W beat is taken
bit     cmd_flush_failed[MAX_COMMANDS];
longint cmd_fetch_edge[MAX_COMMANDS];
longint cmd_return_edge[MAX_COMMANDS];     // last R beat of its SQE
bit     cmd_orphan[MAX_COMMANDS];           // its SQ was deleted while it was open
longint cmd_deleted_edge[MAX_COMMANDS];
int     cmd_status[MAX_COMMANDS];
longint page_pool[$];
int     page_owner[longint];
int     page_index[longint];
int     list_owner[longint];
int     cmd_by_key[longint];
int     slot_cmd[longint];
int     disk_cmd[longint];
longint next_page;
longint next_queue_page;
longint next_list_page;
longint next_disk_lba[8];

// ERROR SWEEP
int     sweep_read[8];                      // command raced against the error FIS, -1 for none
longint sweep_offered[8];                   // clk_sata cycle its first dword was offered
longint sweep_error_end[8];                 // and that of the error's last dword

// PORT STATE SEEN BY THE BENCH
bit     signature_seen[8];
bit     port_halted[8];
int     port_open[8];                       // fetched, no CQE yet
int     port_pending[8];                    // submitted, no CQE yet
int     sq_pending[NUM_QUEUES + 1];         // submitted, no CQE yet
longint port_drop_until[8];
longint flush_issued[8];
longint flush_ok_index[8];                  // issue count at the last FLUSH CACHE EXT that succeeded
longint flush_failed_index[8];              // and at the last one that failed
int     flush_failed_status[8];
longint flush_wait_edge[8];                 // fetch of the oldest flush not yet issued, 0 for none
longint flush_seen_edge[8];                 // edge by which that flush was at its port, 0 while unknown
bit     flush_seen_unsafe[8];               // the port could drop it, so a later command proves nothing
bit [31:0] disk_words[longint];

// FETCH ORDER
int     fetch_order[$];
longint fetch_edges[$];
longint fetch_addresses[$];                 // every ID 0 address on AR
bit     fetch_recording;

// DOORBELL STREAM
bit [64:0] db_queue[$];
int        db_gap_pct;
bit        db_in_packet;
bit [63:0] db_first_beat;
longint    db_accept_edge;

// MSI-X
int     msix_expected[$];
int     msix_gap_pct;
bit     msix_lenient;
longint msix_count;
bit     msix_was_waiting;
bit [10:0] msix_held_vector;

// FATAL ERRORS
int     err_expected;                       // 0 none
bit     err_seen;

// RESET TRACKING
int     core_reset_edges;
longint core_release_edge;
bit     first_access_watch;

// OUTPUT PHASE CHECK
bit [1023:0] axi_outputs;
bit [1023:0] axi_outputs_before;
bit [527:0]  fis_outputs;
bit [527:0]  fis_outputs_before;
bit          phase_check;
longint      latency_slot_address;
longint      latency_arvalid_edge;
longint      latency_accept_edge;

assign axi_outputs = {axi_arid, axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arvalid, axi_rready,
                      axi_awid, axi_awaddr, axi_awlen, axi_awsize, axi_awburst, axi_awvalid, axi_wdata,
                      axi_wstrb, axi_wlast, axi_wvalid, axi_bready};
assign fis_outputs = {fis_tx_data, fis_tx_last, fis_tx_valid, fis_rx_ready};

// RANDOM STREAMS
random_stream stimulus_random = new(STREAM_STIMULUS);
random_stream workload_random = new(STREAM_WORKLOAD);
random_stream handshake_random = new(STREAM_HANDSHAKE);

// FAILURE REPORTING
function automatic void fail(string message);
  string kind;
  error_count++;
  kind = message.substr(0, message.len() < 20 ? message.len() - 1 : 19);
  if (!error_kinds.exists(kind))
    error_kinds[kind] = 0;
  error_kinds[kind]++;
  if (error_count <= 30 || error_kinds[kind] <= 2)
    $display("ERROR at %0.1f ns, clk_core edge %0d: %s", $realtime, edge_count, message);
endfunction

bit [255:0] lines [longint];

// HOST MEMORY, 32-byte lines
function automatic bit [255:0] background_line(longint line);
  bit [255:0] value;
  for (int k = 0; k < 8; k++)
    value[32*k +: 32] = 32'(((line * 8 + k) * 64'h9E3779B1) ^ 64'h6D2B79F5);
  return value;
endfunction

function automatic bit [255:0] read_line(longint line);
  if (lines.exists(line))
    return lines[line];
  return background_line(line);
endfunction

function automatic bit [7:0] read_byte(longint address);
  bit [255:0] value;
  value = read_line(address >>> 5);
  return value[8 * (address & 31) +: 8];
endfunction

function automatic bit [31:0] read_dword(longint address);
  bit [255:0] value;
  value = read_line(address >>> 5);
  return value[8 * (address & 28) +: 32];
endfunction

function automatic bit [63:0] read_qword(longint address);
  bit [255:0] value;
  value = read_line(address >>> 5);
  return value[8 * (address & 24) +: 64];
endfunction

function automatic void write_dword(longint address, bit [31:0] data);
  bit [255:0] value;
  value = read_line(address >>> 5);
  value[8 * (address & 28) +: 32] = data;
  lines[address >>> 5] = value;
endfunction

function automatic void write_qword(longint address, bit [63:0] data);
  write_dword(address, data[31:0]);
  write_dword(address + 4, data[63:32]);
endfunction

function automatic void write_masked(longint line, bit [255:0] data, bit [31:0] strobe);
  bit [255:0] value;
  value = read_line(line);
  for (int k = 0; k < 32; k++)
    if (strobe[k])
      value[8*k +: 8] = data[8*k +: 8];
  lines[line] = value;
endfunction

// DISK STORAGE, 128 dwords per 512-byte sector
function automatic longint disk_key(int port, longint index);
  return (longint'(port) << 60) | index;
endfunction

function automatic bit [31:0] disk_word(int port, longint index);
  longint key;
  key = disk_key(port, index);
  if (disk_words.exists(key))
    return disk_words[key];
  return 32'((index * 64'hC2B2AE35 + port * 64'h27D4EB2F) ^ 64'h165667B1);
endfunction

function automatic void disk_write_word(int port, longint index, bit [31:0] value);
  disk_words[disk_key(port, index)] = value;
endfunction

function automatic void count_stall(int port, int direction);
  stall_count[port][direction]++;
endfunction

function automatic void count_busy(int port, int direction);
  busy_count[port][direction]++;
endfunction

// DELETED SQ
// The packet after a delete is taken only once the SQ's commands have ended,
// and a command still open then gets no CQE. Entries of the deleted SQ whose
// data came back from the delete on must be dropped. The block is left 1,000
// cycles for those fetches before the open commands are closed.
task automatic settle_deleted_sq(int q, int first);
  int fetched;
  int late;
  int completed;
  bit open_at_next[int];
  push_beat({4'h0, 60'h0}, 1);
  wait_db_idle();
  for (int id = first; id < command_count; id++)
    if (cmd_sq[id] == q && cmd_orphan[id] && !cmd_done[id])
      open_at_next[id] = 1;
  wait_cycles(1000);
  foreach (open_at_next[id])
    if (cmd_done[id])
      fail($sformatf("deleted SQ %0d: CQE for command %0d after the packet following the delete was taken", q, id));
  fetched = 0;
  late = 0;
  completed = 0;
  for (int id = first; id < command_count; id++) begin
    if (cmd_sq[id] != q || !cmd_orphan[id])
      continue;
    if (cmd_fetches[id] > 0)
      fetched++;
    if (cmd_fetches[id] > 0 && cmd_return_edge[id] >= cmd_deleted_edge[id])
      late++;
    if (cmd_done[id]) begin
      completed++;
    end else begin
      cmd_done[id] = 1;
      cmd_dropped[id] = 1;
      open_commands--;
      if (cmd_port[id] >= 0 && cmd_fetches[id] > 0)
        port_open[cmd_port[id]]--;
      if (cmd_port[id] >= 0)
        port_pending[cmd_port[id]]--;
      sq_pending[cmd_sq[id]]--;
    end
  end
  $display("deleted SQ %0d: %0d entries fetched, %0d of them back after the delete, %0d completed", q, fetched, late,
           completed);
  if (late == 0)
    fail($sformatf("deleted SQ %0d: no entry came back after the delete, so no granted fetch met it", q));
endtask

// LOOKUPS
function automatic int distance(int from, int to, int size);
  return (to - from + size) % size;
endfunction

function automatic longint buffer_address(int id, longint offset);
  longint position;
  int index;
  position = (cmd_prp1[id] & 12'hFFF) + offset;
  index = cmd_page_first[id] + int'(position >> 12);
  return page_pool[index] + (position & 12'hFFF);
endfunction

function automatic int find_sq(longint address);
  for (int q = 1; q <= NUM_QUEUES; q++)
    if (sq_created[q] && address >= sq_base[q] && address < sq_base[q] + longint'(sq_size[q]) * 64)
      return q;
  return 0;
endfunction

function automatic int find_deleted_sq(longint address);
  for (int q = 1; q <= NUM_QUEUES; q++)
    if (sq_deleted_edge[q] != 0 && address >= sq_deleted_base[q] &&
        address < sq_deleted_base[q] + longint'(sq_deleted_size[q]) * 64)
      return q;
  return 0;
endfunction

// Command of the SQ entry at an address, of a created or a deleted SQ, -1 for none
function automatic int entry_command(longint address);
  int q;
  longint base;
  q = find_sq(address);
  base = sq_base[q];
  if (q == 0) begin
    q = find_deleted_sq(address);
    base = sq_deleted_base[q];
  end
  if (q == 0 || !slot_cmd.exists((longint'(q) << 16) | int'((address - base) / 64)))
    return -1;
  return slot_cmd[(longint'(q) << 16) | int'((address - base) / 64)];
endfunction

function automatic int find_cq(longint address);
  for (int q = 1; q <= NUM_QUEUES; q++)
    if (cq_created[q] && address >= cq_base[q] && address < cq_base[q] + longint'(cq_size[q]) * 16)
      return q;
  return 0;
endfunction

function automatic bit in_retired(longint address);
  foreach (retired_low[k])
    if (address >= retired_low[k] && address < retired_high[k])
      return 1;
  return 0;
endfunction

function automatic bit port_may_drop(int port);
  if (port < 0)
    return 0;
  return edge_count <= port_drop_until[port];
endfunction

function automatic string status_text(int status);
  return $sformatf("sct %0d sc %02h dnr %0d", (status >> 8) & 7, status & 255, (status >> 11) & 1);
endfunction

// DOORBELL PACKETS
function automatic void push_beat(bit [63:0] data, bit last);
  db_queue.push_back({last, data});
endfunction

function automatic void db_sq_tail(int q, int tail);
  push_beat({4'h1, 28'h0, 16'(q), 16'(tail)}, 1);
endfunction

function automatic void db_cq_head(int q, int head);
  push_beat({4'h2, 28'h0, 16'(q), 16'(head)}, 1);
endfunction

function automatic void db_create_cq(int q, int size, longint base, bit ien, int vector);
  bit [27:0] dword11;
  dword11 = {1'b0, 11'(vector), 14'h0, ien, 1'b1};
  push_beat({4'h3, dword11, 16'(size - 1), 16'(q)}, 0);
  push_beat(base, 1);
endfunction

function automatic void db_create_sq(int q, int size, longint base, int cq, int priority_class);
  bit [27:0] dword11;
  dword11 = {12'(cq), 13'h0, 2'(priority_class), 1'b1};
  push_beat({4'h4, dword11, 16'(size - 1), 16'(q)}, 0);
  push_beat(base, 1);
endfunction

function automatic void db_delete_sq(int q);
  push_beat({4'h5, 44'h0, 16'(q)}, 1);
endfunction

function automatic void db_delete_cq(int q);
  push_beat({4'h6, 44'h0, 16'(q)}, 1);
endfunction

function automatic void db_namespace(int nsid, int port, bit big, bit attached);
  push_beat({4'h7, 46'h0, attached, big, 1'b0, 3'(port), 4'h0, 4'(nsid)}, 1);
endfunction

function automatic void db_settings(int transfer_limit, int low_weight, int medium_weight, int high_weight);
  push_beat({4'h8, 28'h0, 8'(high_weight), 8'(medium_weight), 8'(low_weight), 4'h0, 4'(transfer_limit)}, 1);
endfunction

// A delete, or a create of an SQ that exists, ends the SQ's open commands.
function automatic void retire_sq(int q);
  if (q < 1 || q > NUM_QUEUES || !sq_created[q])
    return;
  sq_deleted_edge[q] = edge_count;
  sq_deleted_base[q] = sq_base[q];
  sq_deleted_size[q] = sq_size[q];
  for (int id = 0; id < command_count; id++)
    if (cmd_sq[id] == q && !cmd_done[id]) begin
      cmd_orphan[id] = 1;
      cmd_deleted_edge[id] = edge_count;
    end
  sq_created[q] = 0;
endfunction

// The bench's view of the configuration follows the packets as the block takes them.
function automatic void take_packet(bit [63:0] first, bit [63:0] second);
  int q;
  case (first[63:60])
    4'h1: begin
      q = first[31:16];
      if (q >= 1 && q <= NUM_QUEUES && sq_created[q] && first[15:0] < sq_size[q]) begin
        int slot;
        slot = sq_tail_accepted[q];
        while (slot != first[15:0]) begin
          longint key;
          key = (longint'(q) << 16) | slot;
          if (slot_cmd.exists(key))
            cmd_posted[slot_cmd[key]] = 1;
          slot = (slot + 1) % sq_size[q];
        end
        sq_tail_accepted[q] = first[15:0];
        sq_tail_edge[q] = edge_count;
      end
    end
    4'h2: begin
      q = first[31:16];
      if (q >= 1 && q <= NUM_QUEUES && cq_created[q] && first[15:0] < cq_size[q])
        cq_head_accepted[q] = first[15:0];
    end
    4'h3: begin
      q = first[15:0];
      cq_created[q] = 1;
      cq_base[q] = second;
      cq_size[q] = first[31:16] + 1;
      cq_ien[q] = first[33];
      cq_vector[q] = first[58:48];
      cq_tail[q] = 0;
      cq_aw_tail[q] = 0;
      cq_phase[q] = 1;
      cq_head[q] = 0;
      cq_head_accepted[q] = 0;
      cq_entries[q] = 0;
    end
    4'h4: begin
      q = first[15:0];
      retire_sq(q);
      sq_created[q] = 1;
      sq_base[q] = second;
      sq_size[q] = first[31:16] + 1;
      sq_cq[q] = first[59:48];
      sq_tail_accepted[q] = 0;
      sq_head_seen[q] = 0;
      sq_may_drop[q] = 0;
    end
    4'h5:
      retire_sq(first[15:0]);
    4'h6:
      cq_created[first[15:0]] = 0;
    4'h7: begin
      ns_attached[first[3:0]] = first[13];
      ns_port[first[3:0]] = first[10:8];
      ns_big[first[3:0]] = first[12];
    end
    4'h8:
      mdts = first[3:0];
    default: ;
  endcase
endfunction

// CLK_CORE EDGE
always @(posedge clk_core) begin
  bit sync_now;
  bit db_taken;
  edge_count++;
  sync_now = div_sync;

  // Outputs on divided clocks move only right after their own edges.
  if (phase_check) begin
    if (axi_outputs != axi_outputs_before && (upcoming_edge - 1) % 2 != 0)
      fail("an AXI output changed after a clk_core edge that is not a clk_host edge");
    if (fis_outputs != fis_outputs_before && (upcoming_edge - 1) % 4 != 0)
      fail("a FIS output changed after a clk_core edge that is not a clk_sata edge");
  end
  axi_outputs_before = axi_outputs;
  fis_outputs_before = fis_outputs;

  // Doorbell stream
  if (!rst_core_n) begin
    core_reset_edges++;
    if (core_reset_edges >= 3 && db_ready)
      fail("db_ready high in core reset");
  end else begin
    if (core_reset_edges >= 3) begin
      if (db_ready)
        fail("db_ready high in core reset");
      core_release_edge = edge_count;
      first_access_watch = db_valid;
    end
    core_reset_edges = 0;
  end
  db_taken = db_valid && db_ready;
  if (db_taken) begin
    bit [64:0] beat;
    beat = db_queue.pop_front();
    db_accept_edge = edge_count;
    if (verbose)
      $display("%0d doorbell stream %h%s", edge_count, beat[63:0], beat[64] ? " last" : "");
    first_access_watch = 0;
    if (!db_in_packet) begin
      db_first_beat = beat[63:0];
      if (beat[64])
        take_packet(beat[63:0], 64'h0);
      else
        db_in_packet = 1;
    end else begin
      take_packet(db_first_beat, beat[63:0]);
      db_in_packet = 0;
    end
  end
  if (first_access_watch && edge_count >= core_release_edge + 2) begin
    fail("doorbell beat offered in the first cycle after core reset was not taken");
    first_access_watch = 0;
  end

  // MSI-X
  // A core reset withdraws a waiting request, so the hold rule applies
  // only outside reset.
  if (!rst_core_n && core_reset_edges >= 3 && msix_valid)
    fail("msix_valid high in core reset");
  if (msix_was_waiting && rst_core_n && (!msix_valid || msix_vector != msix_held_vector))
    fail("msix_valid withdrawn or vector changed before its transfer");
  msix_was_waiting = msix_valid && !msix_ready && rst_core_n;
  msix_held_vector = msix_vector;
  if (msix_valid && msix_ready && rst_core_n && core_reset_edges == 0) begin
    msix_count++;
    if (msix_expected.size() == 0) begin
      if (!msix_lenient)
        fail($sformatf("MSI-X vector %0d with no successful CQE write response before it", msix_vector));
    end else begin
      int vector;
      vector = msix_expected.pop_front();
      if (vector != msix_vector)
        fail($sformatf("MSI-X vector %0d, expected %0d", msix_vector, vector));
    end
  end

  // Fatal error output
  if (rst_core_n && core_reset_edges == 0 && phase_check) begin
    if (err_fatal && !err_seen) begin
      err_seen = 1;
      if (err_expected == 0)
        fail($sformatf("err_fatal raised with code %0h", err_code));
      else if (err_code != err_expected)
        fail($sformatf("err_code %0h, expected %0h", err_code, err_expected));
    end else if (err_seen && (!err_fatal || err_code != err_expected) && err_expected != 0) begin
      fail($sformatf("err_fatal %b code %0h not held, expected code %0h", err_fatal, err_code, err_expected));
      err_seen = 0;
    end
  end

  // Latency probe
  if (latency_slot_address != 0 && latency_arvalid_edge == 0 && axi_arvalid &&
      axi_araddr == latency_slot_address) begin
    latency_arvalid_edge = edge_count;
    latency_accept_edge = db_accept_edge;
  end

  // Ports that may drop fetched entries, and for a while after
  for (int port = 0; port < 8; port++)
    if (port_halted[port] || !signature_seen[port] || port_open[port] >= 32 || !rst_sata_n || !rst_host_n)
      port_drop_until[port] = edge_count + 400;

  #(drive_delay);
  if (sync_now) begin
    upcoming_edge = phase_known ? 5 : 1;
    phase_known = 1;
  end else begin
    upcoming_edge++;
  end

  if (!db_valid || db_taken) begin
    if (db_queue.size() > 0 && !handshake_random.chance(db_gap_pct)) begin
      db_valid = 1;
      db_data = db_queue[0][63:0];
      db_last = db_queue[0][64];
    end else begin
      db_valid = 0;
    end
  end
  if (db_valid && db_queue.size() > 0) begin
    db_data = db_queue[0][63:0];
    db_last = db_queue[0][64];
  end
  msix_ready = !handshake_random.chance(msix_gap_pct);
end

// AXI EVENTS FROM THE HOST MEMORY
function automatic void on_read_request(int id, longint address, int length);
  if (verbose)
    $display("%0d AR id %0d addr %h len %0d", edge_count, id, address, length);
  if (id == 0) begin
    if (fetch_recording)
      fetch_addresses.push_back(address);
    take_sqe_fetch(address);
  end else if (id == 1) begin
    if (!list_owner.exists(address >>> 12))
      fail($sformatf("PRP list read at %h outside every PRP list", address));
  end else if (id >= 8) begin
    for (int beat = 0; beat <= length; beat++) begin
      longint line;
      line = ((address >>> 5) + beat) << 5;
      check_data_access(id - 8, line, 32, 1, "read");
    end
  end
endfunction

function automatic void check_data_access(int port, longint address, int size, bit disk_write, string what);
  int id;
  longint offset;
  if (!page_owner.exists(address >>> 12)) begin
    fail($sformatf("data %s for port %0d at %h outside every buffer", what, port, address));
    return;
  end
  id = page_owner[address >>> 12];
  offset = longint'(page_index[address >>> 12]) * 4096 + (address & 12'hFFF) - (cmd_prp1[id] & 12'hFFF);
  if (cmd_port[id] != port || (cmd_opcode[id] == 1) != disk_write)
    fail($sformatf("data %s for port %0d at %h hits the buffer of command %0d (opcode %0d, port %0d)", what, port,
                   address, id, cmd_opcode[id], cmd_port[id]));
  else if (offset + size <= 0 || offset >= cmd_bytes[id])
    fail($sformatf("data %s for port %0d at %h outside the %0d bytes of command %0d", what, port, address,
                   cmd_bytes[id], id));
  else if (cmd_done[id] && !cmd_dropped[id])
    fail($sformatf("data %s at %h for command %0d after its CQE", what, address, id));
endfunction

function automatic void take_sqe_fetch(longint address);
  int q;
  int slot;
  longint key;
  int id;
  q = find_sq(address);
  if (q == 0 && find_deleted_sq(address) != 0) begin
    take_deleted_fetch(address);
    return;
  end
  if (q == 0) begin
    if (!(in_retired(address) && edge_count <= retired_after_edge))
      fail($sformatf("SQE fetch at %h outside every SQ", address));
    return;
  end
  slot = int'((address - sq_base[q]) / 64);
  key = (longint'(q) << 16) | slot;
  if (!slot_cmd.exists(key)) begin
    fail($sformatf("SQ %0d slot %0d fetched, but never written", q, slot));
    return;
  end
  id = slot_cmd[key];
  if (!cmd_posted[id])
    fail($sformatf("SQ %0d slot %0d fetched past the tail %0d", q, slot, sq_tail_accepted[q]));
  else if (cmd_done[id])
    fail($sformatf("SQ %0d slot %0d fetched again after its CQE", q, slot));
  else if (cmd_fetches[id] > 0 && !sq_may_drop[q])
    fail($sformatf("SQ %0d slot %0d fetched twice with no reason to drop it", q, slot));
  if (cmd_fetches[id] == 0 && cmd_port[id] >= 0)
    port_open[cmd_port[id]]++;
  cmd_fetches[id]++;
  cmd_fetch_edge[id] = edge_count;
  cmd_flush_mark[id] = cmd_port[id] >= 0 ? flush_issued[cmd_port[id]] : 0;
  if (fetch_recording) begin
    fetch_order.push_back(q);
    fetch_edges.push_back(edge_count);
  end

  // A refetched flush restarts its wait, since it reaches the port again.
  if (cmd_opcode[id] == 0 && cmd_fixed_status[id] < 0)
    if (flush_wait_edge[cmd_port[id]] == 0 || cmd_fetches[id] > 1) begin
      flush_wait_edge[cmd_port[id]] = edge_count;
      flush_seen_edge[cmd_port[id]] = 0;
      flush_seen_unsafe[cmd_port[id]] = port_may_drop(cmd_port[id]);
    end
  if (port_may_drop(cmd_port[id]))
    sq_may_drop[q] = 1;
endfunction

// A fetch already granted when its SQ is deleted can still be read, once, for
// an entry posted before the delete.
function automatic void take_deleted_fetch(longint address);
  int id;
  id = entry_command(address);
  if (id < 0 || !cmd_orphan[id] || !cmd_posted[id] || cmd_fetches[id] > 0) begin
    fail($sformatf("SQE fetch at %h in deleted SQ %0d for no entry posted and open at the delete", address,
                   find_deleted_sq(address)));
    return;
  end
  if (cmd_port[id] >= 0)
    port_open[cmd_port[id]]++;
  cmd_fetches[id]++;
  cmd_fetch_edge[id] = edge_count;
endfunction

function automatic void on_read_beat(int id, longint address, int beat, bit [1:0] resp, bit last);
  if (verbose)
    $display("%0d R id %0d addr %h beat %0d resp %0d%s", edge_count, id, address, beat, resp, last ? " last" : "");
  if (id == 0 && last && entry_command(address) >= 0)
    cmd_return_edge[entry_command(address)] = edge_count;
  if (resp == 2'b00)
    return;
  if (id == 1 && list_owner.exists(address >>> 12))
    cmd_axi_error[list_owner[address >>> 12]] = 1;
  if (id >= 8) begin
    longint line;
    line = ((address >>> 5) + beat) << 5;
    if (page_owner.exists(line >>> 12))
      cmd_axi_error[page_owner[line >>> 12]] = 1;
  end
endfunction

function automatic void on_write_request(int id, longint address, int length);
  if (verbose)
    $display("%0d AW id %0d addr %h len %0d", edge_count, id, address, length);
  track_write_request(id, address);
  if (id == 0) begin
    cqe_aw_head.push_back(cq_head_accepted[find_cq(address & ~longint'(31))]);
    cqe_aw_edge.push_back(edge_count);
  end
endfunction

// The CQE slot is the 32-byte aligned address plus the half that the strobes mark.
function automatic longint cqe_slot_address(longint address, bit [31:0] strobe);
  return (address & ~longint'(31)) + (strobe[16] ? 16 : 0);
endfunction

function automatic void check_cqe_slot(longint address, bit [31:0] strobe, int head, longint aw_edge);
  int q;
  int slot;
  longint slot_address;
  slot_address = cqe_slot_address(address, strobe);
  if (address[4:0] != 0 && address != slot_address)
    fail($sformatf("CQE write at %h with strobes %h", address, strobe));
  q = find_cq(slot_address);
  if (q == 0) begin
    if (!(in_retired(slot_address) && aw_edge <= retired_after_edge))
      fail($sformatf("CQE write at %h outside every CQ, address taken at edge %0d", slot_address, aw_edge));
    return;
  end
  slot = int'((slot_address - cq_base[q]) / 16);
  if (slot != cq_aw_tail[q])
    fail($sformatf("CQE write to CQ %0d slot %0d, expected slot %0d", q, slot, cq_aw_tail[q]));
  if ((slot + 1) % cq_size[q] == head)
    fail($sformatf("CQE write to full CQ %0d at slot %0d, head %0d", q, slot, head));
  cq_aw_tail[q] = (slot + 1) % cq_size[q];
endfunction

function automatic void on_write_beat(int id, longint address, int beat, bit [255:0] data, bit [31:0] strobe);
  longint line;
  line = ((address >>> 5) + beat) << 5;
  if (id == 0) begin
    if (strobe != 32'hFFFF_0000 && strobe != 32'h0000_FFFF)
      fail($sformatf("CQE write at %h with strobes %h", address, strobe));
    return;
  end
  if (id < 8)
    return;
  for (int k = 0; k < 32; k += 16)
    if (strobe[k +: 16] != 0)
      check_data_access(id - 8, line + k, 16, 0, "write");
endfunction

function automatic int cqe_command(bit [127:0] entry);
  longint key;
  key = (longint'(entry[95:80]) << 16) | entry[111:96];
  if (!cmd_by_key.exists(key))
    return -1;
  return cmd_by_key[key];
endfunction

// A read's data must be in memory, with its write responses, before the CQE is written.
function automatic void on_write_data(int id, longint address, int length, bit [255:0] data, bit [31:0] strobe);
  bit [127:0] entry;
  int command;
  if (id != 0)
    return;
  // The W beat may wait behind an earlier data burst, so the reset window applies to its AW.
  check_cqe_slot(address, strobe, cqe_aw_head.size() > 0 ? cqe_aw_head.pop_front() : -1,
                 cqe_aw_edge.size() > 0 ? cqe_aw_edge.pop_front() : edge_count);
  entry = strobe[16] ? data[255:128] : data[127:0];
  command = cqe_command(entry);
  check_read_writes_done(command, entry);

  // A flush is judged by the FLUSH CACHE EXT answers taken before its CQE.
  if (command >= 0 && !cmd_done[command] && cmd_opcode[command] == 0 && cmd_port[command] >= 0) begin
    cmd_flush_ok[command] = flush_ok_index[cmd_port[command]] > cmd_flush_mark[command];
    cmd_flush_failed[command] = flush_failed_index[cmd_port[command]] > cmd_flush_mark[command];
  end
  if (command < 0 || cmd_done[command] || cmd_opcode[command] != 2 || cmd_fixed_status[command] >= 0)
    return;
  if (entry[127:113] == 0 && !cmd_dropped[command]) begin
    cmd_read_checked[command] = 1;
    check_read_data(command, "when its CQE was written");
  end
endfunction

function automatic void on_write_response(int id, longint address, int length, bit [1:0] resp, bit [255:0] data,
                                          bit [31:0] strobe);
  track_write_response(id, address);
  if (id >= 8) begin
    if (resp != 2'b00 && page_owner.exists(address >>> 12))
      for (int beat = 0; beat <= length; beat++)
        if (page_owner.exists((((address >>> 5) + beat) << 5) >>> 12))
          cmd_axi_error[page_owner[(((address >>> 5) + beat) << 5) >>> 12]] = 1;
    return;
  end
  if (id == 0)
    take_cqe(cqe_slot_address(address, strobe), resp, strobe[16] ? data[255:128] : data[127:0]);
endfunction

function automatic void take_cqe(longint address, bit [1:0] resp, bit [127:0] entry);
  int q;
  int slot;
  int id;
  int status;
  int sq;
  int head;
  bit phase;
  q = find_cq(address);
  if (q == 0)
    return;
  slot = int'((address - cq_base[q]) / 16);
  if (verbose)
    $display("%0d CQE CQ %0d slot %0d SQ %0d CID %0d command %0d %s", edge_count, q, slot, entry[95:80],
             entry[111:96], cqe_command(entry), status_text((int'(entry[127]) << 11) | (int'(entry[123:121]) << 8) |
             int'(entry[120:113])));
  if (slot != cq_tail[q])
    fail($sformatf("CQ %0d: CQE written to slot %0d, expected %0d", q, slot, cq_tail[q]));
  phase = cq_phase[q];
  cq_tail[q] = (cq_tail[q] + 1) % cq_size[q];
  if (cq_tail[q] == 0)
    cq_phase[q] = !cq_phase[q];
  id = cqe_command(entry);

  // A CQE write that failed is not retried and raises no MSI-X request, and
  // the firmware takes over.
  if (resp != 2'b00) begin
    if (id >= 0 && !cmd_done[id]) begin
      cmd_done[id] = 1;
      cmd_dropped[id] = 1;
      open_commands--;
      if (cmd_port[id] >= 0 && cmd_fetches[id] > 0)
        port_open[cmd_port[id]]--;
      if (cmd_port[id] >= 0)
        port_pending[cmd_port[id]]--;
      sq_pending[cmd_sq[id]]--;
    end
    return;
  end

  if (entry[63:0] != 0)
    fail($sformatf("CQ %0d slot %0d: dwords 0 and 1 are %h", q, slot, entry[63:0]));
  if (entry[112] != phase)
    fail($sformatf("CQ %0d slot %0d: phase %b, expected %b", q, slot, entry[112], phase));
  if (entry[126:124] != 0)
    fail($sformatf("CQ %0d slot %0d: reserved bits of dword 3 set (%h)", q, slot, entry[127:96]));
  cq_entries[q]++;
  if (id < 0) begin
    fail($sformatf("CQ %0d slot %0d: no command with SQ %0d CID %0d", q, slot, entry[95:80], entry[111:96]));
    return;
  end
  if (cmd_done[id]) begin
    fail($sformatf("CQ %0d slot %0d: second CQE for command %0d (SQ %0d CID %0d)", q, slot, id, cmd_sq[id],
                   cmd_cid[id]));
    return;
  end
  sq = cmd_sq[id];
  if (cmd_orphan[id] && cmd_return_edge[id] >= cmd_deleted_edge[id])
    fail($sformatf("CQ %0d slot %0d: CQE for command %0d of deleted SQ %0d, its entry taken at edge %0d and the delete at %0d",
                   q, slot, id, sq, cmd_return_edge[id], cmd_deleted_edge[id]));
  if (sq_cq[sq] != q)
    fail($sformatf("command %0d of SQ %0d completed on CQ %0d, bound to CQ %0d", id, sq, q, sq_cq[sq]));
  if (cmd_dropped[id])
    fail($sformatf("command %0d completed after a core reset discarded it", id));
  if (cmd_fetches[id] == 0)
    fail($sformatf("command %0d completed without an SQE fetch", id));

  // SQ head reported: never behind the last one, never past the tail. A
  // command of an SQ replaced by a create reports the old queue's head.
  head = entry[79:64];
  if (!cmd_orphan[id] || !sq_created[sq]) begin
    if (distance(sq_head_seen[sq], head, sq_size[sq]) > distance(sq_head_seen[sq], sq_tail_accepted[sq], sq_size[sq]))
      fail($sformatf("SQ %0d head %0d in CQE outside %0d to tail %0d", sq, head, sq_head_seen[sq],
                     sq_tail_accepted[sq]));
    else if (distance((cmd_slot[id] + 1) % sq_size[sq], head, sq_size[sq]) >
             distance((cmd_slot[id] + 1) % sq_size[sq], sq_tail_accepted[sq], sq_size[sq]))
      fail($sformatf("SQ %0d head %0d in the CQE of slot %0d", sq, head, cmd_slot[id]));
    else
      sq_head_seen[sq] = head;
  end

  status = (int'(entry[127]) << 11) | (int'(entry[123:121]) << 8) | int'(entry[120:113]);
  cmd_status[id] = status;
  check_status(id, status);

  if (status == ST_SUCCESS && cmd_fixed_status[id] < 0) begin
    if (cmd_opcode[id] == 2 && !cmd_read_checked[id])
      check_read_data(id, "after its CQE");
    if (cmd_opcode[id] == 1)
      check_write_data(id);
  end

  cmd_done[id] = 1;
  open_commands--;
  if (cmd_port[id] >= 0 && cmd_fetches[id] > 0)
    port_open[cmd_port[id]]--;
  if (cmd_port[id] >= 0)
    port_pending[cmd_port[id]]--;
  sq_pending[cmd_sq[id]]--;
  if (measure_window && cmd_opcode[id] == 0 && cmd_fixed_status[id] < 0)
    window_flushes_done++;
  if (cq_ien[q])
    msix_expected.push_back(cq_vector[q]);
  cq_head[q] = cq_tail[q];
  if (!cq_hold_head[q])
    db_cq_head(q, cq_head[q]);
endfunction

function automatic void check_status(int id, int status);
  int expected;
  bit abort_allowed;
  abort_allowed = cmd_allow_abort[id] && status == ST_ABORT;
  if (cmd_fixed_status[id] >= 0) begin
    expected = cmd_fixed_status[id];
  end else if (cmd_opcode[id] == 0) begin
    expected = ST_SUCCESS;
    if (cmd_flush_failed[id] && (!cmd_flush_ok[id] || status != ST_SUCCESS))
      expected = flush_failed_status[cmd_port[id]];
    if (status == ST_SUCCESS && !cmd_flush_ok[id])
      fail($sformatf("flush command %0d on port %0d completed with no later FLUSH CACHE EXT answered without error", id,
                     cmd_port[id]));
  end else if (cmd_axi_error[id]) begin
    expected = ST_DATA_TRANSFER;
  end else begin
    case (cmd_outcome[id])
      DONE_OK:
        expected = ST_SUCCESS;
      DONE_UNC:
        expected = ST_UNRECOVERED;
      DONE_IDNF:
        expected = ST_LBA_RANGE;
      DONE_ABORTED, DONE_LOST:
        expected = ST_ABORT;
      DONE_OTHER:
        expected = ST_INTERNAL;
      default: begin
        expected = ST_ABORT;
        if (!cmd_allow_abort[id])
          fail($sformatf("command %0d completed (%s) before its disk finished it", id, status_text(status)));
      end
    endcase
  end
  if (status != expected && !abort_allowed)
    fail($sformatf("command %0d (opcode %0d, SQ %0d CID %0d): status %s, expected %s", id, cmd_opcode[id],
                   cmd_sq[id], cmd_cid[id], status_text(status), status_text(expected)));
endfunction

function automatic void check_read_data(int id, string when);
  int mismatches;
  mismatches = 0;
  for (longint offset = 0; offset < cmd_bytes[id]; offset += 4) begin
    bit [31:0] seen;
    bit [31:0] expected;
    seen = read_dword(buffer_address(id, offset));
    expected = disk_word(cmd_port[id], cmd_disk_lba[id] * 128 + offset / 4);
    if (seen != expected) begin
      if (mismatches < 2)
        fail($sformatf("read %0d (port %0d LBA %0d): host byte %0d is %h, disk has %h %s", id, cmd_port[id],
                       cmd_disk_lba[id], offset, seen, expected, when));
      mismatches++;
    end
  end
  if (mismatches > 2)
    fail($sformatf("read %0d: %0d dwords differ in all", id, mismatches));
endfunction

function automatic void check_write_data(int id);
  int mismatches;
  mismatches = 0;
  for (longint offset = 0; offset < cmd_bytes[id]; offset += 4) begin
    bit [31:0] sent;
    bit [31:0] stored;
    sent = read_dword(buffer_address(id, offset));
    stored = disk_word(cmd_port[id], cmd_disk_lba[id] * 128 + offset / 4);
    if (sent != stored) begin
      if (mismatches < 2)
        fail($sformatf("write %0d (port %0d LBA %0d): disk byte %0d is %h, host buffer has %h", id, cmd_port[id],
                       cmd_disk_lba[id], offset, stored, sent));
      mismatches++;
    end
  end
  if (mismatches > 2)
    fail($sformatf("write %0d: %0d dwords differ in all", id, mismatches));
endfunction

// DATA WRITES BEHIND A READ'S CQE
// Every data write of a read must have had its write response before the AW of
// the read's CQE, whatever the status. Responses come in AW order, and a host
// reset drops every outstanding write.
int     data_write_command[$];
longint data_write_address[$];
longint data_write_edge[$];
int     data_writes_open[int];
longint data_response_edge[int];
longint data_response_address[int];
longint cqe_order_edge[$];
bit     read_cqe_written[int];

always @(posedge clk_core)
  if (!rst_host_n) begin
    data_write_command.delete();
    data_write_address.delete();
    data_write_edge.delete();
    data_writes_open.delete();
    cqe_order_edge.delete();
  end

function automatic void track_write_request(int id, longint address);
  int command;
  if (id == 0)
    cqe_order_edge.push_back(edge_count);
  if (id < 8)
    return;
  command = page_owner.exists(address >>> 12) ? page_owner[address >>> 12] : -1;
  data_write_command.push_back(command);
  data_write_address.push_back(address);
  data_write_edge.push_back(edge_count);
  if (command < 0)
    return;
  if (!data_writes_open.exists(command))
    data_writes_open[command] = 0;
  data_writes_open[command]++;
  if (read_cqe_written.exists(command))
    fail($sformatf("data write at %h for read %0d issued after the W beat of its CQE", address, command));
endfunction

function automatic void track_write_response(int id, longint address);
  int command;
  if (id < 8 || data_write_command.size() == 0)
    return;
  command = data_write_command.pop_front();
  if (data_write_address.pop_front() != address)
    fail($sformatf("bench: write response at %h out of step with the data write record", address));
  void'(data_write_edge.pop_front());
  if (command < 0)
    return;
  data_writes_open[command]--;
  data_response_edge[command] = edge_count;
  data_response_address[command] = address;
endfunction

function automatic void check_read_writes_done(int command, bit [127:0] entry);
  longint cqe_edge;
  string what;
  cqe_edge = cqe_order_edge.size() > 0 ? cqe_order_edge.pop_front() : edge_count;
  if (command < 0 || cmd_done[command] || cmd_opcode[command] != 2 || cmd_fixed_status[command] >= 0)
    return;
  read_cqe_written[command] = 1;
  what = $sformatf("CQE of read %0d (SQ %0d CID %0d, port %0d, %s), AW at edge %0d", command, cmd_sq[command],
                   cmd_cid[command], cmd_port[command], status_text((int'(entry[127]) << 11) |
                   (int'(entry[123:121]) << 8) | int'(entry[120:113])), cqe_edge);
  if (data_writes_open.exists(command) && data_writes_open[command] > 0) begin
    foreach (data_write_command[k])
      if (data_write_command[k] == command) begin
        fail($sformatf("%s, written while %0d of its data writes wait for their responses, the first at %h (AW at edge %0d)",
                       what, data_writes_open[command], data_write_address[k], data_write_edge[k]));
        break;
      end
  end else if (data_response_edge.exists(command) && data_response_edge[command] >= cqe_edge) begin
    fail($sformatf("%s, ahead of the write response of its data write at %h (edge %0d)", what,
                   data_response_address[command], data_response_edge[command]));
  end
endfunction

// DISK EVENTS
function automatic void disk_command(int port, int tag, bit [7:0] command, longint lba, longint sectors, bit fua,
                                    longint offered_at);
  longint key;
  int id;
  key = disk_key(port, lba);
  if (!disk_cmd.exists(key)) begin
    fail($sformatf("disk %0d: command %h tag %0d for LBA %0d that no submitted command names", port, command, tag,
                   lba));
    return;
  end
  id = disk_cmd[key];
  if (id == sweep_read[port])
    sweep_offered[port] = offered_at;
  if (measure_window)
    window_ncq_issued++;
  if (cmd_fixed_status[id] >= 0)
    fail($sformatf("command %0d reached disk %0d, expected %s at once", id, port, status_text(cmd_fixed_status[id])));
  if (cmd_orphan[id] && cmd_return_edge[id] >= cmd_deleted_edge[id])
    fail($sformatf("command %0d of deleted SQ %0d reached disk %0d, its entry taken at edge %0d and the delete at %0d",
                   id, cmd_sq[id], port, cmd_return_edge[id], cmd_deleted_edge[id]));
  if (cmd_at_disk[id])
    fail($sformatf("command %0d issued twice to disk %0d", id, port));
  if ((command == 8'h60) != (cmd_opcode[id] == 2) || (command == 8'h61) != (cmd_opcode[id] == 1))
    fail($sformatf("command %0d (opcode %0d) issued as %h", id, cmd_opcode[id], command));
  if (sectors != cmd_sectors[id])
    fail($sformatf("command %0d issued for %0d sectors, expected %0d", id, sectors, cmd_sectors[id]));
  if (fua != cmd_fua[id])
    fail($sformatf("command %0d issued with FUA %b", id, fua));
  if (cmd_fetches[id] == 0)
    fail($sformatf("command %0d reached disk %0d before its SQE was fetched", id, port));

  // Once a flush has waited 511 clk_sata cycles at the port, reads and writes
  // that arrive later wait for its FLUSH CACHE EXT. The flush's arrival is not
  // visible and its time from fetch to port is not bounded, so the bench takes
  // the first command fetched after it that reaches the disk as an upper bound.
  // That holds because SQEs return in order on AXI ID 0 and the translator keeps
  // their order for each port. A command's fetch is a lower bound of its arrival.
  if (flush_wait_edge[port] != 0 && !flush_seen_unsafe[port]) begin
    if (flush_seen_edge[port] == 0 && cmd_fetch_edge[id] > flush_wait_edge[port])
      flush_seen_edge[port] = edge_count;
    if (flush_seen_edge[port] != 0 && cmd_fetch_edge[id] > flush_seen_edge[port] + 4 * 511 + FLUSH_SLACK_EDGES)
      fail($sformatf("command %0d fetched at edge %0d reached disk %0d ahead of a flush at the port by edge %0d", id,
                     cmd_fetch_edge[id], port, flush_seen_edge[port]));
  end
  cmd_at_disk[id] = 1;
endfunction

function automatic void disk_tag_done(int port, int tag, longint lba, int outcome);
  longint key;
  key = disk_key(port, lba);
  if (disk_cmd.exists(key))
    cmd_outcome[disk_cmd[key]] = outcome;
endfunction

function automatic void disk_flush_issued(int port);
  flush_issued[port]++;
  flush_wait_edge[port] = 0;
endfunction

function automatic void disk_flush_done(int port);
  flush_ok_index[port] = flush_issued[port];
endfunction

// A failed FLUSH CACHE EXT maps its error register as a failed NCQ tag does, UNC first.
function automatic void disk_flush_failed(int port, bit [7:0] error);
  flush_failed_index[port] = flush_issued[port];
  if (error[6])
    flush_failed_status[port] = ST_UNRECOVERED;
  else if (error[4])
    flush_failed_status[port] = ST_LBA_RANGE;
  else
    flush_failed_status[port] = ST_INTERNAL;
endfunction

function automatic void disk_error_sent(int port, longint cycle);
  sweep_error_end[port] = cycle;
endfunction

function automatic void disk_signature(int port);
  signature_seen[port] = 1;
endfunction

function automatic void disk_halted(int port, bit halted);
  port_halted[port] = halted;
endfunction

// COMMAND SUBMISSION
function automatic longint take_pages(int count, random_stream source);
  longint first;
  first = next_page;
  next_page += longint'(count) * 4096 + source.below(4) * 4096;
  return first;
endfunction

function automatic longint fresh_lba(int nsid, longint blocks);
  longint scale;
  longint lba;
  int port;
  port = ns_port[nsid];
  scale = ns_big[nsid] ? 8 : 1;
  lba = (next_disk_lba[port] + scale - 1) / scale;
  next_disk_lba[port] = (lba + blocks) * scale + 8;
  return lba;
endfunction

function automatic int immediate_status(int opcode, int psdt, int nsid, longint slba, int nlb, longint prp1,
                                        longint bytes, longint sectors);
  if (opcode > 2)
    return ST_INVALID_OPCODE;
  if (psdt != 0)
    return ST_INVALID_FIELD;
  if (nsid < 1 || nsid > 8 || !ns_attached[nsid])
    return ST_INVALID_NAMESPACE;
  if (opcode == 0)
    return -1;
  if ((mdts != 0 && bytes > (longint'(4096) << mdts)) || sectors > 65536)
    return ST_INVALID_FIELD;
  if (prp1[3:0] != 0)
    return ST_INVALID_FIELD;
  if (slba * (ns_big[nsid] ? 8 : 1) + sectors - 1 >= (longint'(1) << 48))
    return ST_LBA_RANGE;
  return -1;
endfunction

// Submits one command at the SQ tail; the doorbell is rung separately. A process other
// than the run's own sequence passes its own stream as source.
task automatic submit(output int id, input int q, input int opcode, input int nsid, input longint slba,
                      input int nlb, input int offset = 0, input bit chain = 0, input int psdt = 0,
                      input bit fua = 0, input random_stream source = null);
  wait_sq_space(q);
  if (source == null)
    source = stimulus_random;
  id = command_writer::write_entry(q, opcode, nsid, slba, nlb, offset, chain, psdt, fua, source);
endtask

task automatic wait_sq_space(int q);
  int waited;
  waited = 0;
  while ((sq_tail[q] + 1) % sq_size[q] == sq_head_seen[q] && waited < 200000) begin
    @(posedge clk_core);
    waited++;
  end
  if (waited >= 200000)
    fail($sformatf("SQ %0d stays full", q));
endtask

// Entries are written by class methods, which the simulator keeps out of line.
class command_writer;

  static function automatic int write_entry(int q, int opcode, int nsid, longint slba, int nlb, int offset, bit chain,
                                            int psdt, bit fua, random_stream source);
    longint bytes;
    longint sectors;
    longint prp1;
    longint prp2;
    int pages;
    longint slot_address;
    int cid;
    int id;

    id = command_count++;
    cid = sq_next_cid[q];
    while (cmd_by_key.exists((longint'(q) << 16) | cid) && !cmd_done[cmd_by_key[(longint'(q) << 16) | cid]])
      cid = (cid + 1) & 16'hFFFF;
    sq_next_cid[q] = (cid + 1) & 16'hFFFF;

    cmd_sq[id] = q;
    cmd_slot[id] = sq_tail[q];
    cmd_cid[id] = cid;
    cmd_opcode[id] = opcode;
    cmd_nsid[id] = nsid;
    cmd_port[id] = (nsid >= 1 && nsid <= 8 && ns_attached[nsid]) ? ns_port[nsid] : -1;
    cmd_fua[id] = fua;
    cmd_slba[id] = slba;
    cmd_nlb[id] = nlb;
    bytes = 0;
    sectors = 0;
    if (opcode == 1 || opcode == 2) begin
      bytes = longint'(nlb + 1) * ((nsid >= 1 && nsid <= 8 && ns_big[nsid]) ? 4096 : 512);
      sectors = bytes / 512;
    end
    cmd_bytes[id] = bytes;
    cmd_sectors[id] = sectors;
    cmd_disk_lba[id] = (nsid >= 1 && nsid <= 8 && ns_big[nsid]) ? slba * 8 : slba;
    cmd_posted[id] = 0;
    cmd_done[id] = 0;
    cmd_fetches[id] = 0;
    cmd_at_disk[id] = 0;
    cmd_outcome[id] = DONE_NONE;
    cmd_axi_error[id] = 0;
    cmd_allow_abort[id] = 0;
    cmd_dropped[id] = 0;
    cmd_read_checked[id] = 0;
    cmd_flush_mark[id] = 0;
    cmd_flush_ok[id] = 0;
    cmd_flush_failed[id] = 0;
    cmd_status[id] = -1;
    cmd_return_edge[id] = 0;
    cmd_orphan[id] = 0;
    cmd_deleted_edge[id] = 0;

    // Data pages, and a PRP list when the transfer needs more than two
    pages = bytes == 0 ? 0 : int'((offset + bytes + 4095) / 4096);
    cmd_page_first[id] = page_pool.size();
    prp1 = 0;
    prp2 = 0;
    for (int k = 0; k < pages; k++) begin
      longint page;
      page = take_pages(1, source);
      page_pool.push_back(page);
      page_owner[page >>> 12] = id;
      page_index[page >>> 12] = k;
    end
    if (pages > 0)
      prp1 = page_pool[cmd_page_first[id]] + offset;
    else
      prp1 = take_pages(1, source) + offset;
    if (pages == 2)
      prp2 = page_pool[cmd_page_first[id] + 1];
    if (pages > 2)
      prp2 = build_list(id, pages, chain);
    cmd_prp1[id] = prp1;
    cmd_fixed_status[id] = immediate_status(opcode, psdt, nsid, slba, nlb, prp1, bytes, sectors);

    if (opcode == 1 && cmd_fixed_status[id] < 0)
      for (longint position = 0; position < bytes; position += 4)
        write_dword(buffer_address(id, position), source.draw());

    // Entry
    slot_address = sq_base[q] + longint'(sq_tail[q]) * 64;
    for (int k = 0; k < 16; k++)
      write_dword(slot_address + 4 * k, 32'h0);
    write_dword(slot_address, {16'(cid), 2'(psdt), 6'h0, 8'(opcode)});
    write_dword(slot_address + 4, nsid);
    write_qword(slot_address + 24, prp1);
    write_qword(slot_address + 32, prp2);
    write_qword(slot_address + 40, slba);
    write_dword(slot_address + 48, {1'b0, fua, 14'h0, 16'(nlb)});

    slot_cmd[(longint'(q) << 16) | sq_tail[q]] = id;
    cmd_by_key[(longint'(q) << 16) | cid] = id;
    if (cmd_fixed_status[id] < 0 && opcode != 0)
      disk_cmd[disk_key(cmd_port[id], cmd_disk_lba[id])] = id;
    sq_tail[q] = (sq_tail[q] + 1) % sq_size[q];
    open_commands++;
    if (cmd_port[id] >= 0)
      port_pending[cmd_port[id]]++;
    sq_pending[q]++;
    return id;
  endfunction

  // List entries go four to a 32-byte line; with chain set the first list
  // page holds two entries at its end, the second of which points on.
  static function automatic longint build_list(int id, int pages, bit chain);
    longint list_page;
    longint position;
    longint start;
    list_page = next_list_page;
    next_list_page += 4096 * 2;
    list_owner[list_page >>> 12] = id;
    position = chain ? list_page + 4096 - 16 : list_page;
    start = position;
    for (int k = 1; k < pages; k++) begin
      if ((position & 12'hFFF) == 12'hFF8 && k < pages - 1) begin
        longint next_list;
        next_list = next_list_page;
        next_list_page += 4096 * 2;
        list_owner[next_list >>> 12] = id;
        write_qword(position, next_list);
        position = next_list;
      end
      write_qword(position, page_pool[cmd_page_first[id] + k]);
      position += 8;
    end
    return start;
  endfunction

endclass

function automatic void ring(int q);
  db_sq_tail(q, sq_tail[q]);
endfunction

// WAITING
task automatic wait_cycles(int count);
  repeat (count) @(posedge clk_core);
endtask

task automatic wait_db_idle();
  int waited;
  waited = 0;
  while (db_queue.size() > 0 || db_valid) begin
    @(posedge clk_core);
    waited++;
    if (waited > 20000) begin
      fail("doorbell stream not taken");
      return;
    end
  end
endtask

task automatic wait_done(string what, int limit);
  int waited;
  waited = 0;
  while (open_commands > 0 || db_queue.size() > 0 || msix_expected.size() > 0) begin
    @(posedge clk_core);
    waited++;
    if (waited > limit) begin
      fail($sformatf("%s: %0d commands still open, %0d MSI-X expected", what, open_commands, msix_expected.size()));
      report_open(8);
      finish_run();
    end
  end
endtask

function automatic void report_open(int most);
  int shown;
  shown = 0;
  for (int id = 0; id < command_count && shown < most; id++) begin
    if (!cmd_done[id] && !cmd_dropped[id]) begin
      $display("  open: command %0d SQ %0d slot %0d CID %0d opcode %0d port %0d LBA %0d fetches %0d at disk %b outcome %0d",
               id, cmd_sq[id], cmd_slot[id], cmd_cid[id], cmd_opcode[id], cmd_port[id], cmd_disk_lba[id],
               cmd_fetches[id], cmd_at_disk[id], cmd_outcome[id]);
      shown++;
    end
  end
endfunction

// SETUP
task automatic setup_queues(int queue_count, int sq_entries, int cq_entries, bit ien, int priority_class,
                            bit shared_cq = 0);
  for (int nsid = 1; nsid <= 8; nsid++)
    db_namespace(nsid, nsid - 1, 0, 1);
  db_settings(0, 3, 1, 0);
  for (int q = 1; q <= queue_count; q++) begin
    longint base;
    if (!shared_cq || q == 1) begin
      base = next_queue_page;
      next_queue_page += (longint'(cq_entries) * 16 + 8191) / 4096 * 4096;
      db_create_cq(q, cq_entries, base, ien, q + 16);
    end
    base = next_queue_page;
    next_queue_page += (longint'(sq_entries) * 64 + 8191) / 4096 * 4096;
    db_create_sq(q, sq_entries, base, shared_cq ? 1 : q, priority_class);
    sq_tail[q] = 0;
  end
  wait_db_idle();
endtask

// RESETS
task automatic power_on_reset(bit sata_first);
  rst_core_n = 0;
  rst_host_n = 0;
  rst_sata_n = 0;
  wait_cycles(8);
  #(drive_delay);
  div_sync = 1;
  @(posedge clk_core);
  #(drive_delay);
  div_sync = 0;

  // The first packet waits on the stream through the reset.
  for (int nsid = 1; nsid <= 8; nsid++)
    db_namespace(nsid, nsid - 1, 0, 1);
  wait_cycles(44);
  if (sata_first) begin
    release_at_sata_edge(0, 0, 1);
    wait_cycles(12);
  end
  release_at_sata_edge(1, 1, 1);
  phase_check = 1;
  wait_cycles(8);
endtask

// Releases are placed right after a clk_sata edge, which is also a clk_host edge.
task automatic release_at_sata_edge(bit core, bit host, bit sata);
  do @(posedge clk_core); while (!sata_tick);
  #(drive_delay);
  if (core)
    rst_core_n = 1;
  if (host)
    rst_host_n = 1;
  if (sata)
    rst_sata_n = 1;
endtask

task automatic assert_at_sata_edge(bit core, bit host, bit sata);
  do @(posedge clk_core); while (!sata_tick);
  #(drive_delay);
  if (core)
    rst_core_n = 0;
  if (host)
    rst_host_n = 0;
  if (sata)
    rst_sata_n = 0;
endtask

task automatic core_reset(int cycles);
  wait_db_idle();
  for (int port = 0; port < 8; port++)
    flush_wait_edge[port] = 0;
  assert_at_sata_edge(1, 0, 0);

  // Every queue is gone; the commands in flight end without a CQE.
  for (int id = 0; id < command_count; id++) begin
    if (!cmd_done[id]) begin
      cmd_done[id] = 1;
      cmd_dropped[id] = 1;
      open_commands--;
    end
  end
  for (int q = 1; q <= NUM_QUEUES; q++) begin
    if (sq_created[q]) begin
      retired_low.push_back(sq_base[q]);
      retired_high.push_back(sq_base[q] + longint'(sq_size[q]) * 64);
    end
    if (cq_created[q]) begin
      retired_low.push_back(cq_base[q]);
      retired_high.push_back(cq_base[q] + longint'(cq_size[q]) * 16);
    end
    sq_created[q] = 0;
    sq_pending[q] = 0;
    cq_created[q] = 0;
    cq_hold_head[q] = 0;
  end
  retired_after_edge = edge_count + 64;
  for (int nsid = 1; nsid <= 8; nsid++)
    ns_attached[nsid] = 0;
  mdts = 0;
  for (int port = 0; port < 8; port++) begin
    port_open[port] = 0;
    port_pending[port] = 0;
  end
  msix_expected.delete();
  msix_lenient = 1;
  err_expected = 0;
  err_seen = 0;

  // A div_sync pulse in the running phase must change nothing.
  wait_cycles(8);
  do @(posedge clk_core); while (upcoming_edge % 4 != 3);
  #(drive_delay);
  div_sync = 1;
  @(posedge clk_core);
  #(drive_delay);
  div_sync = 0;
  wait_cycles(cycles - 14);

  // A packet is offered through the release, to be taken in the first cycle.
  db_namespace(1, 0, 0, 1);
  wait_cycles(4);
  release_at_sata_edge(1, 0, 0);
  wait_db_idle();
  wait_cycles(16);
  msix_lenient = 0;
endtask

task automatic host_reset(int cycles);
  for (int port = 0; port < 8; port++)
    flush_wait_edge[port] = 0;
  for (int id = 0; id < command_count; id++)
    if (!cmd_done[id])
      cmd_allow_abort[id] = 1;
  for (int q = 1; q <= NUM_QUEUES; q++)
    sq_may_drop[q] = 1;
  do @(posedge clk_core); while (!host_tick);
  #(drive_delay);
  rst_host_n = 0;
  for (int q = 1; q <= NUM_QUEUES; q++)
    cq_aw_tail[q] = cq_tail[q];
  cqe_aw_head.delete();
  cqe_aw_edge.delete();
  wait_cycles(cycles);
  do @(posedge clk_core); while (!host_tick);
  #(drive_delay);
  rst_host_n = 1;
endtask

task automatic sata_reset(int cycles);
  for (int port = 0; port < 8; port++)
    flush_wait_edge[port] = 0;
  for (int id = 0; id < command_count; id++)
    if (!cmd_done[id])
      cmd_allow_abort[id] = 1;
  for (int q = 1; q <= NUM_QUEUES; q++)
    sq_may_drop[q] = 1;
  assert_at_sata_edge(0, 0, 1);
  for (int port = 0; port < 8; port++)
    signature_seen[port] = 0;
  wait_cycles(cycles);
  release_at_sata_edge(0, 0, 1);
endtask

// TEST HELPERS
function automatic longint queue_memory(longint bytes);
  longint base;
  base = next_queue_page;
  next_queue_page += (bytes + 8191) / 4096 * 4096;
  return base;
endfunction

task automatic resubmit_aborted(int first, int last);
  bit rung[NUM_QUEUES + 1];
  for (int q = 0; q <= NUM_QUEUES; q++)
    rung[q] = 0;
  for (int id = first; id < last; id++) begin
    if (cmd_status[id] == ST_ABORT && sq_created[cmd_sq[id]]) begin
      int again;
      submit(again, cmd_sq[id], cmd_opcode[id], cmd_nsid[id], cmd_slba[id], cmd_nlb[id]);
      rung[cmd_sq[id]] = 1;
    end
  end
  for (int q = 1; q <= NUM_QUEUES; q++)
    if (rung[q])
      ring(q);
endtask

// Reads and writes of a few sectors on every port, with flushes.
task automatic mixed_traffic(int rounds, int most_sectors);
  int id;
  for (int round = 0; round < rounds; round++) begin
    for (int port = 0; port < 8; port++) begin
      int nsid;
      int sectors;
      int kind;
      nsid = port + 1;
      sectors = 1 + stimulus_random.below(most_sectors);
      kind = stimulus_random.below(8);
      if (kind == 0)
        submit(id, port + 1, 0, nsid, 0, 0);
      else
        submit(id, port + 1, kind < 4 ? 2 : 1, nsid, fresh_lba(nsid, sectors), sectors - 1,
               16 * stimulus_random.below(64));
    end
  end
  for (int port = 0; port < 8; port++)
    ring(port + 1);
endtask

task automatic expect_status(int id, int status);
  if (cmd_fixed_status[id] != status && cmd_fixed_status[id] >= 0)
    fail($sformatf("bench: command %0d set up for %s", id, status_text(cmd_fixed_status[id])));
endtask

// SMOKE
task automatic test_smoke();
  int id;
  int written[8];
  setup_queues(8, 16, 16, 1, 2);
  for (int port = 0; port < 8; port++) begin
    submit(id, port + 1, 1, port + 1, fresh_lba(port + 1, 8), 7);
    written[port] = id;
    ring(port + 1);
  end
  wait_done("writes", 40000);
  for (int port = 0; port < 8; port++) begin
    submit(id, port + 1, 2, port + 1, cmd_slba[written[port]], 7, 'h200);
    submit(id, port + 1, 2, port + 1, fresh_lba(port + 1, 1), 0, 'h30);
    submit(id, port + 1, 0, port + 1, 0, 0);
    ring(port + 1);
  end
  wait_done("reads and flushes", 40000);

  // Each DMA Activate comes 200 clk_sata cycles after the DMA Setup or the
  // Data FIS before it, long after the rows are staged, so a Data FIS sent
  // without its activate would show. 17 sectors take two Data FISes.
  disk_auto_activate_pct = 0;
  for (int port = 0; port < 8; port++) begin
    disk_activate_delay[port] = 200;
    submit(id, port + 1, 1, port + 1, fresh_lba(port + 1, 17), 16);
    ring(port + 1);
  end
  wait_done("writes with late activates", 40000);
  for (int port = 0; port < 8; port++)
    disk_activate_delay[port] = 0;
  disk_auto_activate_pct = 50;
endtask

// PRP LAYOUTS AND TRANSFER LIMITS
task automatic test_prp();
  int id;
  int writes[$];
  int layout_nsid[$];
  int layout_nlb[$];
  int layout_offset[$];
  int layout_chain[$];
  setup_queues(4, 32, 32, 1, 2);
  db_namespace(2, 1, 1, 1);
  db_namespace(4, 3, 1, 1);
  db_settings(2, 3, 1, 0);
  wait_db_idle();

  // PRP1 only, PRP1 and PRP2, a list, chained lists, at both sector sizes;
  // 16 KiB is the largest transfer at MDTS 2. Namespaces 2 and 4 have 4 KiB blocks.
  layout_nsid = '{1, 3, 1, 3, 1, 2, 4, 2, 4};
  layout_nlb = '{0, 7, 31, 23, 31, 0, 0, 3, 2};
  layout_offset = '{'h200, 'h800, 0, 'h10, 'h30, 0, 'h100, 0, 'h40};
  layout_chain = '{0, 0, 0, 1, 1, 0, 0, 0, 1};
  foreach (layout_nsid[k]) begin
    submit(id, layout_nsid[k], 1, layout_nsid[k], fresh_lba(layout_nsid[k], layout_nlb[k] + 1), layout_nlb[k],
           layout_offset[k], layout_chain[k]);
    writes.push_back(id);
  end
  for (int q = 1; q <= 4; q++)
    ring(q);
  wait_done("PRP writes", 60000);
  foreach (writes[k]) begin
    int source;
    source = writes[k];
    submit(id, cmd_sq[source], 2, cmd_nsid[source], cmd_slba[source], cmd_nlb[source],
           (layout_offset[k] + 'h100) & 'hFF0, layout_chain[k]);
  end
  for (int q = 1; q <= 4; q++)
    ring(q);
  wait_done("PRP reads", 60000);

  // Writes that start 16 bytes past a 32-byte line end in a one-row beat. Disk 4
  // takes few dwords and the host answers at once, so that beat arrives while
  // the transmit ring has a single free row and its oldest row is still unread.
  disk_ready_gap_pct = 75;
  u_host_memory.latency_min = 1;
  u_host_memory.latency_max = 2;
  for (int k = 0; k < 4; k++) begin
    submit(id, 1, 1, 5, fresh_lba(5, 5 + k), 4 + k, 16 + 'h240 * k);
    ring(1);
    wait_done("one-row beat into a full ring", 60000);
  end
  disk_ready_gap_pct = 0;
  u_host_memory.latency_min = 2;
  u_host_memory.latency_max = 24;

  // One over MDTS, and the checks made before a disk sees the command
  submit(id, 1, 2, 1, fresh_lba(1, 33), 32);
  expect_status(id, ST_INVALID_FIELD);
  submit(id, 2, 1, 2, fresh_lba(2, 5), 4);
  expect_status(id, ST_INVALID_FIELD);
  submit(id, 1, 5, 1, 0, 0);
  expect_status(id, ST_INVALID_OPCODE);
  submit(id, 1, 2, 1, fresh_lba(1, 1), 0, 0, 0, 1);
  expect_status(id, ST_INVALID_FIELD);
  submit(id, 1, 2, 9, 0, 0);
  expect_status(id, ST_INVALID_NAMESPACE);
  submit(id, 1, 2, 1, fresh_lba(1, 1), 0, 8);
  expect_status(id, ST_INVALID_FIELD);
  submit(id, 1, 2, 1, (longint'(1) << 48) - 4, 7);
  expect_status(id, ST_LBA_RANGE);
  submit(id, 2, 2, 2, longint'(1) << 45, 0);
  expect_status(id, ST_LBA_RANGE);
  submit(id, 2, 0, 3, 0, 0);
  ring(1);
  ring(2);
  wait_done("rejected commands", 20000);

  // A namespace detached after its commands completed
  db_namespace(3, 2, 0, 0);
  wait_db_idle();
  submit(id, 1, 0, 3, 0, 0);
  expect_status(id, ST_INVALID_NAMESPACE);
  ring(1);
  wait_done("detached namespace", 20000);
  db_namespace(3, 2, 0, 1);

  // At the NCQ limit of 65,536 sectors the disk rejects the command with
  // IDNF before any data moves, which checks the count field and scaling.
  db_settings(0, 3, 1, 0);
  wait_db_idle();
  disk_fail_lba[0] = fresh_lba(1, 65536);
  disk_fail_kind[0] = 2;
  submit(id, 1, 2, 1, disk_fail_lba[0], 65535);
  ring(1);
  wait_done("65,536 sectors of 512 bytes", 40000);
  disk_fail_lba[1] = fresh_lba(2, 8192) * 8;
  disk_fail_kind[1] = 2;
  submit(id, 2, 2, 2, disk_fail_lba[1] / 8, 8191);
  ring(2);
  wait_done("65,536 sectors of a 4 KiB namespace", 40000);
  submit(id, 2, 2, 2, fresh_lba(2, 8193), 8192);
  expect_status(id, ST_INVALID_FIELD);
  ring(2);
  wait_done("one block over 65,536 sectors", 20000);
endtask

// QUEUES
task automatic test_queues();
  int id;
  longint base;
  for (int nsid = 1; nsid <= 8; nsid++)
    db_namespace(nsid, nsid - 1, 0, 1);
  db_settings(0, 0, 0, 7);

  // One-entry SQs 1 to 4 of high class on CQ 1, SQ 5 on the small CQ 2,
  // SQs 6 and 7 sharing CQ 3, and 65,536 entries on SQ 8 and CQ 4.
  db_create_cq(1, 16, queue_memory(16 * 16), 1, 3);
  db_create_cq(2, 4, queue_memory(4 * 16), 1, 5);
  db_create_cq(3, 8, queue_memory(8 * 16), 0, 0);
  db_create_cq(4, 65536, queue_memory(65536 * 16), 1, 2047);
  for (int q = 1; q <= 4; q++)
    db_create_sq(q, 2, queue_memory(2 * 64), 1, 1);
  db_create_sq(5, 16, queue_memory(16 * 64), 2, 2);
  db_create_sq(6, 8, queue_memory(8 * 64), 3, 3);
  db_create_sq(7, 8, queue_memory(8 * 64), 3, 2);
  db_create_sq(8, 65536, queue_memory(65536 * 64), 4, 0);
  wait_db_idle();

  // Back-to-back doorbells on one-entry queues
  for (int round = 0; round < 10; round++) begin
    for (int q = 1; q <= 4; q++) begin
      if (round % 2 == 0)
        submit(id, q, 0, q, 0, 0);
      else
        submit(id, q, 2, q, fresh_lba(q, 1), 0);
    end
    db_gap_pct = 0;
    for (int q = 1; q <= 4; q++)
      ring(q);
    wait_done("one-entry queues", 20000);
  end
  db_gap_pct = 10;

  // Two doorbells for one queue in consecutive beats, wrapping SQ 5
  for (int round = 0; round < 12; round++) begin
    submit(id, 5, 2, 5, fresh_lba(5, 1), 0);
    ring(5);
    submit(id, 5, 0, 5, 0, 0);
    ring(5);
    wait_done("doorbell pairs", 20000);
  end

  // CQ 2 full: completions wait until the head moves, then go on in order.
  for (int round = 0; round < 3; round++) begin
    cq_hold_head[2] = 1;
    for (int k = 0; k < 9; k++)
      submit(id, 5, k % 3 == 0 ? 2 : 0, 3 + k % 2, k % 3 == 0 ? fresh_lba(3 + k % 2, 1) : 0, 0);
    ring(5);
    wait_cycles(3000);
    if (cq_entries[2] % 3 != 0 || cq_tail[2] != (cq_head_accepted[2] + 3) % 4)
      fail($sformatf("CQ 2 holds %0d new entries with the head held, expected 3", distance(cq_head_accepted[2],
                     cq_tail[2], 4)));
    for (int step = 0; step < 6; step++) begin
      cq_hold_head[2] = step == 5 ? 0 : 1;
      cq_head[2] = cq_tail[2];
      db_cq_head(2, cq_head[2]);
      wait_cycles(400);
    end
    wait_done("full CQ", 20000);
  end

  // A three-entry CQ filled from its creation, with the head held
  db_create_cq(5, 3, queue_memory(3 * 16), 1, 6);
  db_create_sq(9, 8, queue_memory(8 * 64), 5, 2);
  wait_db_idle();
  cq_hold_head[5] = 1;
  for (int k = 0; k < 5; k++)
    submit(id, 9, k % 2 ? 0 : 8'h7F, 3, 0, 0);
  ring(9);
  wait_cycles(3000);
  if (cq_tail[5] != (cq_head_accepted[5] + 2) % 3)
    fail($sformatf("CQ 5 holds %0d new entries with the head held, expected 2", distance(cq_head_accepted[5],
                   cq_tail[5], 3)));

  // Completions for other CQs go ahead of those that wait for CQ 5. The reads
  // run one after the other, so the second also follows a CQE posted meanwhile.
  for (int k = 0; k < 2; k++) begin
    int waited;
    submit(id, 1, 2, 1, fresh_lba(1, 1), 0);
    ring(1);
    waited = 0;
    while (!cmd_done[id] && waited < 6000) begin
      @(posedge clk_core);
      waited++;
    end
    if (!cmd_done[id])
      fail($sformatf("read %0d on CQ 1 not completed while CQ 5 is full", id));
  end
  cq_hold_head[5] = 0;
  cq_head[5] = cq_tail[5];
  db_cq_head(5, cq_head[5]);
  wait_done("three-entry CQ", 20000);

  // Deleted queues ignore their doorbells, and come back with fresh pointers.
  db_delete_sq(9);
  db_delete_cq(5);
  db_sq_tail(9, 3);
  db_cq_head(5, 1);
  wait_db_idle();
  wait_cycles(200);
  db_create_cq(5, 4, queue_memory(4 * 16), 1, 6);
  db_create_sq(9, 4, queue_memory(4 * 64), 5, 2);
  wait_db_idle();
  sq_tail[9] = 0;
  for (int k = 0; k < 3; k++)
    submit(id, 9, k == 1 ? 2 : 0, 3, k == 1 ? fresh_lba(3, 1) : 0, 0);
  ring(9);
  wait_done("re-created queues", 20000);

  // An SQ deleted with a fetch granted. The delete packet follows the tail
  // doorbell on the stream, and the doorbell's fast grant takes the first
  // entry in the cycle before the delete.
  db_create_sq(20, 8, queue_memory(8 * 64), 1, 2);
  wait_db_idle();
  sq_tail[20] = 0;
  for (int k = 0; k < 3; k++)
    submit(id, 20, 2, 1, fresh_lba(1, 1), 0);
  db_gap_pct = 0;
  ring(20);
  db_delete_sq(20);
  settle_deleted_sq(20, command_count - 3);
  db_gap_pct = 10;

  // Two SQs on one CQ, each reporting its own head
  for (int round = 0; round < 4; round++) begin
    for (int k = 0; k < 3; k++) begin
      submit(id, 6, 2, 6 + k % 2, fresh_lba(6 + k % 2, 2), 1);
      submit(id, 7, k == 1 ? 0 : 1, 7, k == 1 ? 0 : fresh_lba(7, 2), 1);
    end
    ring(6);
    ring(7);
    wait_done("shared CQ", 20000);
  end

  test_queue_classes();
  test_class_shares_paced();

  // The largest queue, and doorbells the block must ignore
  for (int k = 0; k < 6; k++)
    submit(id, 8, k % 2 ? 1 : 2, 1 + k, fresh_lba(1 + k, 1), 0);
  ring(8);
  db_sq_tail(1, 2);
  db_sq_tail(40, 1);
  db_cq_head(4, 65535);
  db_cq_head(4, 0);
  wait_done("65,536-entry queue", 20000);

  test_class_round_robin();
  test_full_cq_refused();
  test_recreated_sq_grant();
  test_delete_running_commands();
  test_delete_waiting_cqe();
  test_class_rotation();
  test_fast_grant_round_robin();
  test_fast_grant_class_credit();
  test_full_cqs_on_two_ports();
  test_every_sq_index();
  delete_with_tags_held(0);
  delete_with_tags_held(1);
endtask

// Weights 3, 2 and 1 give rounds of four high, three medium and two low grants.
// Entries fail the opcode check, so no port slows the fetches.
task automatic test_queue_classes();
  int id;
  int seen[4];
  int counted;
  int urgent_from;
  int urgent_last;
  int urgent_count;
  db_settings(0, 1, 2, 3);
  db_create_cq(6, 256, queue_memory(256 * 16), 1, 7);
  for (int q = 10; q <= 12; q++)
    db_create_sq(q, 64, queue_memory(64 * 64), 6, q - 9);
  db_create_sq(13, 16, queue_memory(16 * 64), 6, 0);
  wait_db_idle();
  for (int k = 0; k < 48; k++) begin
    submit(id, 10, 8'h7F, 1, 0, 0);
    if (k < 36)
      submit(id, 11, 8'h7F, 1, 0, 0);
    if (k < 24)
      submit(id, 12, 8'h7F, 1, 0, 0);
    if (k < 8)
      submit(id, 13, 8'h7F, 1, 0, 0);
  end
  fetch_order.delete();
  fetch_edges.delete();
  fetch_recording = 1;
  db_gap_pct = 0;
  ring(12);
  ring(11);
  ring(10);

  // Urgent entries arrive part-way through
  while (fetch_order.size() < 30)
    @(posedge clk_core);
  ring(13);
  wait_db_idle();
  wait_done("priority classes", 20000);
  fetch_recording = 0;
  db_gap_pct = 10;

  // A queue is granted at most every other cycle, so one other fetch may
  // come between two urgent ones.
  urgent_from = 0;
  while (urgent_from < fetch_edges.size() && fetch_edges[urgent_from] <= sq_tail_edge[13])
    urgent_from++;
  urgent_last = urgent_from - 1;
  urgent_count = 0;
  for (int k = urgent_from; k < fetch_order.size(); k++) begin
    if (fetch_order[k] == 13 && urgent_count < 8) begin
      if (k - urgent_last - 1 > (urgent_count == 0 ? CLASS_SLACK_FETCHES : 1))
        fail($sformatf("urgent fetch %0d comes after %0d other fetches", k, k - urgent_last - 1));
      urgent_last = k;
      urgent_count++;
    end
  end
  if (urgent_count != 8)
    fail($sformatf("%0d urgent fetches after the doorbell, expected 8", urgent_count));

  // Shares over seven rounds, after the first round
  counted = 0;
  seen = '{0, 0, 0, 0};
  foreach (fetch_order[k]) begin
    if (fetch_order[k] != 13) begin
      if (counted >= 9 && counted < 72)
        seen[fetch_order[k] - 9]++;
      counted++;
    end
  end
  if (seen[1] < 28 - CLASS_SLACK_FETCHES || seen[1] > 28 + CLASS_SLACK_FETCHES ||
      seen[2] < 21 - CLASS_SLACK_FETCHES || seen[2] > 21 + CLASS_SLACK_FETCHES ||
      seen[3] < 14 - CLASS_SLACK_FETCHES || seen[3] > 14 + CLASS_SLACK_FETCHES)
    fail($sformatf("grants high %0d, medium %0d, low %0d in 63 fetches, expected 28, 21 and 14", seen[1], seen[2],
                   seen[3]));
  db_settings(0, 0, 0, 7);
endtask

// Weights 0, 0 and 1 (high, medium, low) give rounds of one, one and two
// grants, and weights 0, 2 and 0 rounds of one, three and one. SQE reads come
// back after 40 to 48 clk_host cycles, so the return slots pace the fetches
// and a grant waits in its stage for a free slot. The next grant is then made
// in the cycle that the waiting one advances, while a class of one SQ may
// still hold credit for the queue in the stage. SQs 10 to 12 of the priority
// classes case are used again.
task automatic test_class_shares_paced();
  int weights[2][3] = '{'{0, 0, 1}, '{0, 2, 0}};
  int rounds = 8;
  int skipped = 16;
  int paced;
  int judged;
  string summary;
  u_host_memory.latency_min = 40;
  u_host_memory.latency_max = 48;
  paced = 0;
  judged = 0;
  summary = "";
  foreach (weights[setting]) begin
    int id;
    int entries[$];
    int shares[3];
    int length;
    int seen[3];
    int fetched_after[3];
    int best_phase;
    int best_off;
    int first;
    int last;
    db_settings(0, weights[setting][2], weights[setting][1], weights[setting][0]);
    length = 0;
    foreach (shares[c]) begin
      shares[c] = weights[setting][c] + 1;
      length += shares[c];
    end
    for (int k = 0; k < 48; k++)
      for (int q = 10; q <= 12; q++) begin
        submit(id, q, 8'h55, 1, 0, 0);
        entries.push_back(id);
      end
    wait_db_idle();
    fetch_order.delete();
    fetch_edges.delete();
    fetch_recording = 1;
    db_gap_pct = 0;
    ring(12);
    ring(11);
    ring(10);
    wait_done("paced class shares", 20000);
    fetch_recording = 0;
    db_gap_pct = 10;

    // Rounds after the first
    // The round under way at the doorbells keeps the credits of the case
    // before (at most nine grants), and the next can begin before all three
    // doorbells are taken, so the first sixteen fetches are not judged. A round
    // can start at any fetch after them, so every phase of the round length is
    // tried, and one must split the fetches into rounds of exactly the shares.
    best_phase = 0;
    best_off = rounds + 1;
    for (int phase = 0; phase < length; phase++) begin
      int off;
      off = 0;
      for (int round = 0; round < rounds; round++) begin
        seen = '{0, 0, 0};
        for (int k = 0; k < length; k++)
          seen[fetch_order[skipped + phase + round * length + k] - 10]++;
        if (seen != shares)
          off++;
      end
      if (off < best_off) begin
        best_off = off;
        best_phase = phase;
      end
    end
    first = skipped + best_phase;
    last = first + rounds * length - 1;
    seen = '{0, 0, 0};
    for (int k = first; k <= last; k++)
      seen[fetch_order[k] - 10]++;
    if (best_off != 0)
      fail($sformatf("paced class shares, weights %0d, %0d and %0d: %0d of %0d rounds off, grants high %0d, medium %0d, low %0d in %0d fetches, expected %0d, %0d and %0d",
                     weights[setting][0], weights[setting][1], weights[setting][2], best_off, rounds, seen[0],
                     seen[1], seen[2], rounds * length, rounds * shares[0], rounds * shares[1],
                     rounds * shares[2]));

    // Entries left in every class
    fetched_after = '{0, 0, 0};
    for (int k = last + 1; k < fetch_order.size(); k++)
      fetched_after[fetch_order[k] - 10]++;
    if (fetched_after[0] == 0 || fetched_after[1] == 0 || fetched_after[2] == 0)
      fail($sformatf("paced class shares, weights %0d, %0d and %0d: SQs 10, 11 and 12 fetched %0d, %0d and %0d times after the judged rounds, so a class ran out of entries",
                     weights[setting][0], weights[setting][1], weights[setting][2], fetched_after[0],
                     fetched_after[1], fetched_after[2]));

    // Pacing by the return slots
    for (int k = first; k <= last; k++) begin
      int outstanding;
      outstanding = 0;
      foreach (entries[n])
        if (cmd_fetch_edge[entries[n]] < fetch_edges[k] && cmd_return_edge[entries[n]] > fetch_edges[k])
          outstanding++;
      if (outstanding == 5)
        paced++;
      judged++;
    end

    if (setting > 0)
      summary = {summary, "; "};
    summary = {summary, $sformatf("weights %0d, %0d, %0d: high %0d, medium %0d, low %0d", weights[setting][0],
                                  weights[setting][1], weights[setting][2], seen[0], seen[1], seen[2])};
  end

  // With short reads the block seldom has six SQE reads outstanding, and a
  // grant then rarely waits for a slot, so the case would not be reached.
  if (paced * 8 < judged)
    fail($sformatf("paced class shares: %0d of %0d judged fetches went out with five other SQE reads outstanding, fewer than one in eight, so the return slots did not pace the fetches",
                   paced, judged));
  $display("paced class shares over %0d rounds: %s; %0d of %0d fetches with five others outstanding", rounds,
           summary, paced, judged);
  u_host_memory.latency_min = 2;
  u_host_memory.latency_max = 24;
  db_settings(0, 0, 0, 7);
endtask

// QUEUE HAZARDS
function automatic void close_without_cqe(int id);
  if (cmd_done[id])
    return;
  cmd_done[id] = 1;
  cmd_dropped[id] = 1;
  open_commands--;
  if (cmd_port[id] >= 0 && cmd_fetches[id] > 0)
    port_open[cmd_port[id]]--;
  if (cmd_port[id] >= 0)
    port_pending[cmd_port[id]]--;
endfunction

task automatic wait_command(int id, int limit);
  int waited;
  waited = 0;
  while (!cmd_done[id] && waited < limit) begin
    @(posedge clk_core);
    waited++;
  end
endtask

// SQ head in the CQE of a command, read from the CQ in host memory, -1 for none
function automatic int cqe_head_in_memory(int q, int id);
  for (int slot = 0; slot < cq_size[q]; slot++) begin
    bit [31:0] dword_2;
    bit [31:0] dword_3;
    dword_2 = read_dword(cq_base[q] + longint'(slot) * 16 + 8);
    dword_3 = read_dword(cq_base[q] + longint'(slot) * 16 + 12);
    if (dword_2[31:16] == cmd_sq[id] && dword_3[15:0] == cmd_cid[id])
      return dword_2[15:0];
  end
  return -1;
endfunction

// A command has ended at the ports once its disk has reported it and, for a
// read, all its data is in host memory with its write responses. The last
// dword lands last, so the scan runs backwards.
function automatic bit command_ended(int id);
  if (cmd_outcome[id] == DONE_NONE)
    return 0;
  if (cmd_opcode[id] != 2)
    return 1;
  for (longint offset = cmd_bytes[id] - 4; offset >= 0; offset -= 4)
    if (read_dword(buffer_address(id, offset)) != disk_word(cmd_port[id], cmd_disk_lba[id] * 128 + offset / 4))
      return 0;
  return 1;
endfunction

// Low SQs 26 and 27 share group 3 with high SQ 30, and high SQ 17 lies in
// group 2. With weights 7, 0 and 0 each round holds one low grant, and those
// must alternate between 26 and 27 while the high SQs hold entries. A high SQ
// is rung first, so that the doorbell's fast grant goes to the high class.
task automatic test_class_round_robin();
  int id;
  int last_high;
  int low_grants[2];
  db_settings(0, 0, 0, 7);
  db_create_cq(32, 256, queue_memory(256 * 16), 0, 0);
  db_create_sq(26, 32, queue_memory(32 * 64), 32, 3);
  db_create_sq(27, 32, queue_memory(32 * 64), 32, 3);
  db_create_sq(30, 64, queue_memory(64 * 64), 32, 1);
  db_create_sq(17, 64, queue_memory(64 * 64), 32, 1);
  wait_db_idle();
  for (int k = 0; k < 48; k++) begin
    submit(id, 30, 8'h55, 1, 0, 0);
    submit(id, 17, 8'h55, 1, 0, 0);
    if (k < 16) begin
      submit(id, 26, 8'h55, 1, 0, 0);
      submit(id, 27, 8'h55, 1, 0, 0);
    end
  end
  fetch_order.delete();
  fetch_edges.delete();
  fetch_recording = 1;
  db_gap_pct = 0;
  ring(30);
  ring(17);
  ring(26);
  ring(27);
  wait_done("round robin within the low class", 20000);
  fetch_recording = 0;
  db_gap_pct = 10;

  last_high = -1;
  foreach (fetch_order[k])
    if (fetch_order[k] == 30 || fetch_order[k] == 17)
      last_high = k;
  low_grants = '{0, 0};
  for (int k = 0; k < last_high; k++)
    if (fetch_order[k] == 26 || fetch_order[k] == 27)
      low_grants[fetch_order[k] - 26]++;
  if (low_grants[0] + low_grants[1] < 8)
    fail($sformatf("low class: %0d grants while high SQs 30 and 17 held entries, too few to judge its round robin",
                   low_grants[0] + low_grants[1]));
  else if (low_grants[0] > low_grants[1] + 1 || low_grants[1] > low_grants[0] + 1)
    fail($sformatf("low SQs 26 and 27 got %0d and %0d grants while high SQs 30 and 17 held entries, expected to alternate",
                   low_grants[0], low_grants[1]));
endtask

// Round robin within each class. SQs 1 to 4, 9 to 12, 17 to 20 and 25 to 28,
// four in each group of eight, are created in one class at a time with eight
// refused entries each, and only they hold entries. Groups take turns and so
// do the members of a group, so from the 33rd fetch on, while all sixteen hold
// entries, each fetch is from the SQ of the fetch sixteen before it. The grant
// stalls often while the SQE reads are outstanding, so a round robin place that
// moves in a cycle without a grant breaks the turn. The first two rounds are
// not judged, because the SQs are rung one at a time.
task automatic test_class_rotation();
  int id;
  int members[16];
  for (int k = 0; k < 16; k++)
    members[k] = 8 * (k / 4) + k % 4 + 1;
  db_create_cq(21, 256, queue_memory(256 * 16), 1, 13);
  for (int class_index = 0; class_index < 4; class_index++) begin
    int order[$];
    int remaining[int];
    int checked;
    foreach (members[k]) begin
      db_create_sq(members[k], 16, queue_memory(16 * 64), 21, class_index);
      sq_tail[members[k]] = 0;
    end
    wait_db_idle();
    for (int round = 0; round < 8; round++)
      foreach (members[k])
        submit(id, members[k], 8'h7E, 1, 0, 0);
    fetch_order.delete();
    fetch_edges.delete();
    fetch_recording = 1;
    db_gap_pct = 0;
    foreach (members[k])
      ring(members[k]);
    wait_done("round robin within a class", 20000);
    fetch_recording = 0;
    db_gap_pct = 10;

    foreach (members[k])
      remaining[members[k]] = 8;
    foreach (fetch_order[k])
      if (remaining.exists(fetch_order[k]))
        order.push_back(fetch_order[k]);
    checked = 0;
    foreach (order[k]) begin
      bit all_hold;
      all_hold = 1;
      foreach (members[m])
        if (remaining[members[m]] == 0)
          all_hold = 0;
      if (k >= 32 && all_hold) begin
        if (order[k] != order[k - 16]) begin
          fail($sformatf("class %0d: fetch %0d from SQ %0d, but fetch %0d sixteen before it from SQ %0d", class_index,
                         k, order[k], k - 16, order[k - 16]));
          return;
        end
        checked++;
      end
      remaining[order[k]]--;
    end
    if (checked < 40)
      fail($sformatf("class %0d: only %0d fetches judged for the round robin", class_index, checked));
  end
endtask

// After an idle period the tail doorbell of SQ a is granted on the fast path,
// and SQ b of the same class and group of eight is rung in the next cycle. The
// class's next grant must then go to b by round robin, so the SQE reads go out
// for a's first entry, b's first and a's second. Before each round b alone
// takes two entries, so that b is the last SQ of the class served and only a
// round robin place that moves with a's grant puts b next. Pairs come from
// every group and class, and each pair runs four rounds, so that the doorbell
// meets every clk_core phase of clk_sata.
task automatic test_fast_grant_round_robin();
  int first_sq[7] = '{1, 3, 10, 18, 20, 25, 27};
  int second_sq[7] = '{2, 8, 15, 24, 21, 31, 30};
  int sq_class[7] = '{1, 3, 2, 3, 1, 0, 2};
  int id;
  int trials;
  int misordered;
  db_create_cq(23, 256, queue_memory(256 * 16), 1, 19);
  wait_db_idle();
  u_host_memory.latency_min = 2;
  u_host_memory.latency_max = 2;
  u_host_memory.ready_gap_pct = 0;
  u_host_memory.valid_gap_pct = 0;
  trials = 0;
  misordered = 0;
  foreach (first_sq[pair]) begin
    int a;
    int b;
    a = first_sq[pair];
    b = second_sq[pair];
    db_create_sq(a, 16, queue_memory(16 * 64), 23, sq_class[pair]);
    db_create_sq(b, 16, queue_memory(16 * 64), 23, sq_class[pair]);
    wait_db_idle();
    sq_tail[a] = 0;
    sq_tail[b] = 0;
    for (int trial = 0; trial < 4; trial++) begin
      int idle;
      int a_first;
      int a_second;
      int b_first;
      idle = 300 + trial + 400 * (pair % 2);
      submit(id, b, 8'h55, 1, 0, 0);
      submit(id, b, 8'h55, 1, 0, 0);
      ring(b);
      wait_done("fast grant round robin", 20000);
      wait_cycles(idle);
      submit(a_first, a, 8'h55, 1, 0, 0);
      submit(a_second, a, 8'h55, 1, 0, 0);
      submit(b_first, b, 8'h55, 1, 0, 0);
      db_gap_pct = 0;
      ring(a);
      ring(b);
      wait_done("fast grant round robin", 20000);
      db_gap_pct = 10;
      trials++;
      if (sq_tail_edge[b] != sq_tail_edge[a] + 1) begin
        fail($sformatf("fast grant: tail doorbells of SQs %0d and %0d taken at edges %0d and %0d, not in consecutive cycles, so the case is not reached",
                       a, b, sq_tail_edge[a], sq_tail_edge[b]));
        continue;
      end
      if (!(cmd_fetch_edge[a_first] < cmd_fetch_edge[b_first] && cmd_fetch_edge[b_first] < cmd_fetch_edge[a_second])) begin
        misordered++;
        fail($sformatf("fast grant: class %0d, SQ %0d rung after %0d idle cycles and SQ %0d in the next cycle, SQE reads on AR for SQ %0d slot %0d at edge %0d, SQ %0d slot %0d at edge %0d and SQ %0d slot %0d at edge %0d, expected SQ %0d slot %0d, SQ %0d slot %0d, SQ %0d slot %0d",
                       sq_class[pair], a, idle, b, a, cmd_slot[a_first], cmd_fetch_edge[a_first], a, cmd_slot[a_second],
                       cmd_fetch_edge[a_second], b, cmd_slot[b_first], cmd_fetch_edge[b_first], a, cmd_slot[a_first], b,
                       cmd_slot[b_first], a, cmd_slot[a_second]));
      end
    end
  end
  $display("fast grant round robin: %0d of %0d rounds out of order", misordered, trials);
  u_host_memory.latency_min = 2;
  u_host_memory.latency_max = 24;
  u_host_memory.ready_gap_pct = 25;
  u_host_memory.valid_gap_pct = 20;
endtask

// With every weight 0 a round holds one grant per class. After an idle period
// high or medium SQ a takes two entries and SQ b of a lower class one, and b's
// tail doorbell is taken in the cycle after a's. The fast grant of a's first
// entry begins a round and is its class's one grant in it, so b's entry goes
// next and a's second entry begins the next round. A repeat thus ends with
// a's class out of credit, and the next fast grant again begins a round. The
// SQE reads must go out for a's first entry, b's first and a's second. Only
// one SQ of each class holds entries at any time, so the order does not rest
// on which SQ of a class was served last.
task automatic test_fast_grant_class_credit();
  int first_sq[3] = '{4, 21, 13};
  int second_sq[3] = '{7, 11, 31};
  int first_class[3] = '{1, 1, 2};
  int second_class[3] = '{2, 3, 3};
  string class_name[4] = '{"urgent", "high", "medium", "low"};
  int id;
  int repeats;
  int misordered;
  db_settings(0, 0, 0, 0);
  db_create_cq(24, 64, queue_memory(64 * 16), 1, 20);
  wait_db_idle();
  u_host_memory.latency_min = 2;
  u_host_memory.latency_max = 2;
  u_host_memory.ready_gap_pct = 0;
  u_host_memory.valid_gap_pct = 0;
  repeats = 0;
  misordered = 0;
  foreach (first_sq[pair]) begin
    int a;
    int b;
    a = first_sq[pair];
    b = second_sq[pair];
    db_create_sq(a, 16, queue_memory(16 * 64), 24, first_class[pair]);
    db_create_sq(b, 16, queue_memory(16 * 64), 24, second_class[pair]);
    wait_db_idle();
    sq_tail[a] = 0;
    sq_tail[b] = 0;

    // Nine entries on a alone are one more than the largest class credit
    // under the weights before (7 + 1), so a round with weights 0 has begun
    // by the last of them and a's class ends with no grant left.
    for (int k = 0; k < 9; k++)
      submit(id, a, 8'h55, 1, 0, 0);
    ring(a);
    wait_done("fast grant class credit", 20000);

    // One entry each on a and b, rung as in the repeats, so that b's class
    // has also used its grant. A fast grant that spends no credit then puts
    // a's second entry first from the first repeat on.
    wait_cycles(300);
    submit(id, a, 8'h55, 1, 0, 0);
    submit(id, b, 8'h55, 1, 0, 0);
    db_gap_pct = 0;
    ring(a);
    ring(b);
    wait_done("fast grant class credit", 20000);
    db_gap_pct = 10;

    for (int trial = 0; trial < 12; trial++) begin
      int idle;
      int a_first;
      int a_second;
      int b_first;
      longint expected[3];
      string seen;
      idle = 300 + trial % 4;
      wait_cycles(idle);
      submit(a_first, a, 8'h55, 1, 0, 0);
      submit(a_second, a, 8'h55, 1, 0, 0);
      submit(b_first, b, 8'h55, 1, 0, 0);
      fetch_addresses.delete();
      fetch_recording = 1;
      db_gap_pct = 0;
      ring(a);
      ring(b);
      wait_done("fast grant class credit", 20000);
      fetch_recording = 0;
      db_gap_pct = 10;
      repeats++;
      if (sq_tail_edge[b] != sq_tail_edge[a] + 1) begin
        fail($sformatf("fast grant class credit: tail doorbells of SQs %0d and %0d taken at edges %0d and %0d, not in consecutive cycles, so the case is not reached",
                       a, b, sq_tail_edge[a], sq_tail_edge[b]));
        continue;
      end

      // SQE reads by slot address
      expected[0] = sq_base[a] + 64 * cmd_slot[a_first];
      expected[1] = sq_base[b] + 64 * cmd_slot[b_first];
      expected[2] = sq_base[a] + 64 * cmd_slot[a_second];
      seen = "";
      foreach (fetch_addresses[k]) begin
        int q;
        q = find_sq(fetch_addresses[k]);
        if (k > 0)
          seen = {seen, ", "};
        seen = {seen, $sformatf("SQ %0d slot %0d", q, q == 0 ? -1 : int'((fetch_addresses[k] - sq_base[q]) / 64))};
      end
      if (fetch_addresses.size() != 3 || fetch_addresses[0] != expected[0] || fetch_addresses[1] != expected[1] ||
          fetch_addresses[2] != expected[2]) begin
        misordered++;
        fail($sformatf("fast grant class credit: %s SQ %0d rung after %0d idle cycles and %s SQ %0d in the next cycle, SQE reads on AR for %s, expected SQ %0d slot %0d, SQ %0d slot %0d, SQ %0d slot %0d",
                       class_name[first_class[pair]], a, idle, class_name[second_class[pair]], b, seen, a,
                       cmd_slot[a_first], b, cmd_slot[b_first], a, cmd_slot[a_second]));
      end
    end
  end
  $display("fast grant class credit: %0d of %0d repeats out of order", misordered, repeats);
  u_host_memory.latency_min = 2;
  u_host_memory.latency_max = 24;
  u_host_memory.ready_gap_pct = 25;
  u_host_memory.valid_gap_pct = 20;
  db_settings(0, 0, 0, 7);
endtask

// Reads on ports 0 and 1 have completed at their disks and wait for CQs 28 and
// 29, whose heads are held with three of their four slots used. A read on port
// 0 for CQ 25 must then complete, because the two waiting completions must not
// keep coming back to the pick without a head doorbell. Every doorbell value in
// this case is below 4, so a post that took the doorbell field for a new head
// would find it valid for these CQs.
task automatic test_full_cqs_on_two_ports();
  int id;
  int waiting[2];
  int read;
  int waited;
  db_create_cq(28, 4, queue_memory(4 * 16), 1, 14);
  db_create_cq(29, 4, queue_memory(4 * 16), 1, 15);
  db_create_cq(25, 4, queue_memory(4 * 16), 1, 16);
  db_create_sq(28, 4, queue_memory(4 * 64), 28, 2);
  db_create_sq(29, 4, queue_memory(4 * 64), 29, 2);
  db_create_sq(25, 4, queue_memory(4 * 64), 25, 2);
  wait_db_idle();
  sq_tail[25] = 0;
  sq_tail[28] = 0;
  sq_tail[29] = 0;
  cq_hold_head[28] = 1;
  cq_hold_head[29] = 1;
  for (int k = 0; k < 3; k++) begin
    submit(id, 28, 8'h7D, 1, 0, 0);
    submit(id, 29, 8'h7D, 1, 0, 0);
  end
  ring(28);
  ring(29);
  waited = 0;
  while ((cq_entries[28] < 3 || cq_entries[29] < 3) && waited < 3000) begin
    @(posedge clk_core);
    waited++;
  end
  if (cq_entries[28] != 3 || cq_entries[29] != 3)
    fail($sformatf("CQs 28 and 29 took %0d and %0d CQEs, expected 3 each", cq_entries[28], cq_entries[29]));

  submit(waiting[0], 28, 2, 1, fresh_lba(1, 1), 0);
  submit(waiting[1], 29, 2, 2, fresh_lba(2, 1), 0);
  ring(28);
  ring(29);
  waited = 0;
  while ((cmd_outcome[waiting[0]] == DONE_NONE || cmd_outcome[waiting[1]] == DONE_NONE) && waited < 6000) begin
    @(posedge clk_core);
    waited++;
  end
  wait_cycles(300);
  if (cmd_outcome[waiting[0]] == DONE_NONE || cmd_outcome[waiting[1]] == DONE_NONE)
    fail($sformatf("reads %0d and %0d for full CQs 28 and 29 not done at their disks", waiting[0], waiting[1]));

  submit(read, 25, 2, 1, fresh_lba(1, 1), 0);
  ring(25);
  wait_command(read, 3000);
  if (!cmd_done[read])
    fail($sformatf("read %0d on port 0 not completed within 3,000 cycles while reads on ports 0 and 1 wait for full CQs (at disk %b)",
                   read, cmd_at_disk[read]));
  for (int q = 28; q <= 29; q++) begin
    cq_hold_head[q] = 0;
    cq_head[q] = cq_tail[q];
    db_cq_head(q, cq_head[q]);
  end
  wait_done("completions waiting for full CQs on two ports", 20000);
endtask

// SQs that no case of this run has used get one command each, so that the
// deletes at the end of the run meet the command count of every SQ index.
task automatic test_every_sq_index();
  int id;
  bit used[NUM_QUEUES + 1];
  for (int q = 0; q <= NUM_QUEUES; q++)
    used[q] = 0;
  for (int command = 0; command < command_count; command++)
    used[cmd_sq[command]] = 1;
  for (int q = 1; q <= NUM_QUEUES; q++) begin
    if (used[q])
      continue;
    if (!sq_created[q]) begin
      db_create_sq(q, 2, queue_memory(2 * 64), 32, 2);
      wait_db_idle();
      sq_tail[q] = 0;
    end
    submit(id, q, 8'h7C, 1, 0, 0);
    ring(q);
  end
  wait_done("one command on every other SQ", 20000);
endtask

// CQ 15 has one usable slot and its head is held, so the second refused
// command of SQ 15 waits for it. A refused command and a read on SQ 16 go on.
task automatic test_full_cq_refused();
  int id;
  int refused;
  int read;
  int waited;
  db_create_cq(15, 2, queue_memory(2 * 16), 1, 9);
  db_create_cq(16, 64, queue_memory(64 * 16), 1, 10);
  db_create_sq(15, 16, queue_memory(16 * 64), 15, 2);
  db_create_sq(16, 16, queue_memory(16 * 64), 16, 2);
  wait_db_idle();
  cq_hold_head[15] = 1;
  submit(id, 15, 8'h91, 1, 0, 0);
  submit(id, 15, 8'h92, 1, 0, 0);
  ring(15);
  waited = 0;
  while (cq_entries[15] == 0 && waited < 3000) begin
    @(posedge clk_core);
    waited++;
  end
  wait_cycles(300);
  if (cq_entries[15] != 1)
    fail($sformatf("CQ 15 took %0d CQEs with its head held, expected 1 in its one usable slot", cq_entries[15]));

  submit(refused, 16, 8'h93, 1, 0, 0);
  submit(read, 16, 2, 2, fresh_lba(2, 1), 0);
  ring(16);
  wait_command(refused, 600);
  if (!cmd_done[refused])
    fail($sformatf("refused command %0d on SQ 16 has no CQE within 600 cycles while CQ 15 is full and a refused command waits for it",
                   refused));
  wait_command(read, 3000);
  if (!cmd_done[read])
    fail($sformatf("read %0d on SQ 16 for port 1 not completed within 3,600 cycles while CQ 15 is full (at disk %b)", read,
                   cmd_at_disk[read]));
  cq_hold_head[15] = 0;
  cq_head[15] = cq_tail[15];
  db_cq_head(15, cq_head[15]);
  wait_done("full CQ with a refused command waiting", 20000);
endtask

// SQE reads answered 1,200 cycles late fill the return places with slots of
// SQ 14, so its next grants wait in the address and grant stages. SQ 14 is
// deleted and created again meanwhile, and the read in slot 0 of the new
// queue must run with the SQ heads of the new queue.
task automatic test_recreated_sq_grant();
  int id;
  int first;
  int read;
  int fetched;
  int outstanding;
  int waited;
  db_create_cq(14, 64, queue_memory(64 * 16), 1, 8);
  db_create_sq(14, 16, queue_memory(16 * 64), 14, 2);
  wait_db_idle();
  u_host_memory.latency_min = 600;
  u_host_memory.latency_max = 600;
  u_host_memory.ready_gap_pct = 0;
  u_host_memory.valid_gap_pct = 0;
  first = command_count;
  for (int k = 0; k < 8; k++)
    submit(id, 14, 8'h55, 1, 0, 0);
  ring(14);
  waited = 0;
  do begin
    @(posedge clk_core);
    waited++;
    fetched = 0;
    for (int k = first; k < first + 8; k++)
      if (cmd_fetches[k] > 0)
        fetched++;
  end while (fetched < 4 && waited < 1000);
  wait_cycles(100);

  db_delete_sq(14);
  db_create_sq(14, 16, queue_memory(16 * 64), 14, 2);
  wait_db_idle();
  sq_tail[14] = 0;
  outstanding = 0;
  for (int k = first; k < first + 8; k++)
    if (cmd_fetches[k] > 0 && cmd_return_edge[k] == 0)
      outstanding++;
  if (outstanding == 0 || fetched == 8)
    fail($sformatf("SQ 14 created again with %0d of its old SQE reads outstanding and %0d of 8 fetched, so no grant of the deleted queue waited",
                   outstanding, fetched));

  u_host_memory.latency_min = 4;
  u_host_memory.latency_max = 4;
  submit(read, 14, 2, 1, fresh_lba(1, 1), 0);
  ring(14);
  wait_command(read, 4000);
  if (!cmd_done[read]) begin
    fail($sformatf("read %0d in slot 0 of SQ 14, created again while a grant of the deleted SQ 14 waited, not completed within 4,000 cycles (fetched %0d times, at disk %b)",
                   read, cmd_fetches[read], cmd_at_disk[read]));
    close_without_cqe(read);
  end else if (sq_head_seen[14] != 1) begin
    fail($sformatf("SQ 14 created again: CQE of slot 0 reports SQ head %0d, expected 1", sq_head_seen[14]));
  end
  submit(id, 14, 8'h55, 1, 0, 0);
  ring(14);
  wait_command(id, 2000);
  if (!cmd_done[id] || sq_head_seen[14] != 2)
    fail($sformatf("SQ 14 created again: slot 1 %s, SQ head %0d, expected a CQE with head 2",
                   cmd_done[id] ? "completed" : "not completed", sq_head_seen[14]));
  settle_deleted_sq(14, first);
  u_host_memory.latency_min = 2;
  u_host_memory.latency_max = 24;
  u_host_memory.ready_gap_pct = 25;
  u_host_memory.valid_gap_pct = 20;
  wait_done("SQ created again over a waiting grant", 20000);
endtask

// Six reads and writes of SQ 18 are at disk 3 with their data phases parked
// when SQ 18 and CQ 18 are deleted and created again. The commands still run
// at the disk, once released, but get no CQE, and the packet after the
// delete is taken only once they have ended.
task automatic test_delete_running_commands();
  int id;
  int first;
  int waited;
  int open_old;
  int fresh[$];
  bit ended[6];
  bit reported[6];
  bit fresh_done;
  longint delete_edge;
  longint next_edge;
  longint ended_edge;
  db_create_cq(18, 64, queue_memory(64 * 16), 1, 11);
  db_create_sq(18, 32, queue_memory(32 * 64), 18, 2);
  wait_db_idle();
  first = command_count;
  disk_park_low[3] = next_disk_lba[3];
  for (int k = 0; k < 6; k++)
    submit(id, 18, k % 2 ? 1 : 2, 4, fresh_lba(4, k % 3 + 1), k % 3);
  disk_park_high[3] = next_disk_lba[3];
  ring(18);
  waited = 0;
  while (g_disk_outstanding(3) < 6 && waited < 5000) begin
    @(posedge clk_core);
    waited++;
  end
  if (g_disk_outstanding(3) != 6)
    fail($sformatf("%0d of the six commands of SQ 18 reached disk 3 before its delete", g_disk_outstanding(3)));

  db_delete_sq(18);
  db_delete_cq(18);
  db_create_cq(18, 64, queue_memory(64 * 16), 1, 6);
  db_create_sq(18, 32, queue_memory(32 * 64), 18, 2);
  waited = 0;
  while (sq_created[18] && waited < 2000) begin
    @(posedge clk_core);
    waited++;
  end
  delete_edge = sq_deleted_edge[18];
  next_edge = 0;
  ended_edge = 0;
  fresh_done = 0;
  for (int k = 0; k < 6; k++) begin
    ended[k] = 0;
    reported[k] = 0;
  end

  // The disk is released 300 cycles after the delete.
  for (waited = 0; waited < 20000; waited++) begin
    @(posedge clk_core);
    #(drive_delay / 2);
    if (waited == 300)
      disk_park_high[3] = 0;
    open_old = 0;
    for (int k = 0; k < 6; k++) begin
      if (!ended[k])
        ended[k] = command_ended(first + k);
      if (!ended[k])
        open_old++;
      if (cmd_done[first + k] && !cmd_dropped[first + k] && !reported[k]) begin
        reported[k] = 1;
        fail($sformatf("command %0d of SQ 18, at disk 3 when SQ 18 was deleted at edge %0d, got a CQE with SQ head %0d",
                       first + k, delete_edge, cqe_head_in_memory(18, first + k)));
      end
    end
    if (open_old == 0 && ended_edge == 0)
      ended_edge = edge_count;
    if (next_edge == 0 && db_accept_edge > delete_edge) begin
      next_edge = db_accept_edge;
      if (open_old > 0)
        fail($sformatf("the packet after the delete of SQ 18 was taken at edge %0d, %0d cycles after it, while %0d of its six commands at disk 3 had not ended",
                       next_edge, next_edge - delete_edge, open_old));
    end
    if (fresh.size() == 0 && sq_created[18] && cq_created[18]) begin
      sq_tail[18] = 0;
      for (int k = 0; k < 4; k++) begin
        submit(id, 18, 8'h55, 4, 0, 0);
        fresh.push_back(id);
      end
      ring(18);
    end
    fresh_done = fresh.size() > 0;
    foreach (fresh[k])
      if (!cmd_done[fresh[k]])
        fresh_done = 0;
    if (fresh_done && ended_edge != 0 && edge_count > ended_edge + 500)
      break;
  end
  if (ended_edge == 0)
    fail($sformatf("%0d of the six commands of deleted SQ 18 did not end at disk 3", open_old));
  if (!fresh_done)
    fail("the four commands of SQ 18 created again did not complete");
  for (int k = 0; k < 6; k++)
    close_without_cqe(first + k);
  wait_done("SQ deleted with commands at a disk", 20000);
endtask

// The CQE of a write of SQ 19 waits on AW, with AWREADY held low, when SQ 19
// is deleted and created again. It was offered before the delete, so it is
// written, but the create must wait for it, and no CQE may report the
// deleted queue's head for the new SQ 19.
task automatic test_delete_waiting_cqe();
  int id;
  int first;
  int write;
  int waited;
  int fresh[$];
  bit offered;
  bit judged;
  bit fresh_done;
  longint delete_edge;
  longint next_edge;
  longint create_edge;
  db_create_cq(19, 64, queue_memory(64 * 16), 1, 12);
  db_create_sq(19, 8, queue_memory(8 * 64), 19, 2);
  wait_db_idle();
  first = command_count;
  disk_park_low[0] = next_disk_lba[0];
  for (int k = 0; k < 3; k++)
    submit(id, 19, 8'h55, 1, 0, 0);
  submit(write, 19, 1, 1, fresh_lba(1, 1), 0);
  disk_park_high[0] = next_disk_lba[0];
  ring(19);
  waited = 0;
  while (!(cmd_done[first] && cmd_done[first + 1] && cmd_done[first + 2] && cmd_at_disk[write]) && waited < 5000) begin
    @(posedge clk_core);
    waited++;
  end
  u_host_memory.aw_held = 1;
  disk_park_high[0] = 0;
  offered = 0;
  waited = 0;
  while (!offered && waited < 5000) begin
    @(posedge clk_core);
    waited++;
    offered = axi_awvalid && axi_awid == 0;
  end
  if (!offered)
    fail($sformatf("the CQE of write %0d of SQ 19 was never offered on AW", write));
  wait_cycles(20);

  db_delete_sq(19);
  db_create_sq(19, 8, queue_memory(8 * 64), 19, 2);
  waited = 0;
  while (sq_created[19] && waited < 2000) begin
    @(posedge clk_core);
    waited++;
  end
  delete_edge = sq_deleted_edge[19];
  next_edge = 0;
  create_edge = 0;
  judged = 0;
  fresh_done = 0;

  // AWREADY rises 400 cycles after the delete.
  for (waited = 0; waited < 20000; waited++) begin
    @(posedge clk_core);
    #(drive_delay / 2);
    if (waited == 400)
      u_host_memory.aw_held = 0;
    if (next_edge == 0 && db_accept_edge > delete_edge) begin
      next_edge = db_accept_edge;
      if (!cmd_done[write])
        fail($sformatf("the packet after the delete of SQ 19 was taken at edge %0d, %0d cycles after it, while the CQE of its write %0d still waited on AW",
                       next_edge, next_edge - delete_edge, write));
    end
    if (!judged && cmd_done[write]) begin
      judged = 1;
      if (create_edge != 0)
        fail($sformatf("the CQE of write %0d of deleted SQ 19 was written after SQ 19 was created again at edge %0d, with SQ head %0d of the deleted queue",
                       write, create_edge, cqe_head_in_memory(19, write)));
    end
    if (create_edge == 0 && sq_created[19]) begin
      create_edge = db_accept_edge;
      sq_tail[19] = 0;
      for (int k = 0; k < 2; k++) begin
        submit(id, 19, 8'h55, 1, 0, 0);
        fresh.push_back(id);
      end
      ring(19);
    end
    fresh_done = fresh.size() > 0 && judged;
    foreach (fresh[k])
      if (!cmd_done[fresh[k]])
        fresh_done = 0;
    if (fresh_done)
      break;
  end
  u_host_memory.aw_held = 0;
  if (!fresh_done)
    fail($sformatf("SQ 19 deleted with a CQE waiting on AW: write %0d %s, %0d new commands", write,
                   cmd_done[write] ? "completed" : "not completed", fresh.size()));
  close_without_cqe(write);
  wait_done("SQ deleted with a CQE waiting on AW", 20000);
endtask

// SQ 29 is deleted while its refused entry waits in the translator for a tag.
// Every tag is held by a command of SQ 28, refused or a flush, whose CQE waits
// for CQ 28 (one usable slot, head held). The packet after the delete must be
// taken with the head still held. SQ 28 is then deleted, which drops its
// waiting completions with the head still held.
task automatic delete_with_tags_held(bit flushes);
  int id;
  int first;
  int entry;
  int waited;
  string holder;
  holder = flushes ? "flushes" : "refused commands";
  db_settings(0, 0, 0, 7);
  db_create_cq(28, 2, queue_memory(2 * 16), 0, 0);
  db_create_cq(29, 16, queue_memory(16 * 16), 0, 0);
  db_create_sq(28, 512, queue_memory(512 * 64), 28, 2);
  db_create_sq(29, 16, queue_memory(16 * 64), 29, 2);
  wait_db_idle();
  sq_tail[28] = 0;
  sq_tail[29] = 0;
  cq_hold_head[28] = 1;
  submit(id, 28, 8'h55, 1, 0, 0);
  ring(28);
  wait_command(id, 2000);

  // 256 holders, 32 for each port when they are flushes
  first = command_count;
  for (int k = 0; k < 256; k++)
    submit(id, 28, flushes ? 0 : 8'h55, 1 + k % 8, 0, 0);
  ring(28);
  waited = 0;
  while (cmd_fetches[id] == 0 && waited < 8000) begin
    @(posedge clk_core);
    waited++;
  end
  wait_cycles(50);
  submit(entry, 29, 8'h56, 1, 0, 0);
  ring(29);
  waited = 0;
  while (cmd_fetches[entry] == 0 && waited < 2000) begin
    @(posedge clk_core);
    waited++;
  end
  wait_cycles(300);
  if (cmd_done[entry])
    fail($sformatf("refused command %0d of SQ 29 completed, so the %s of SQ 28 did not hold every tag", entry, holder));

  // The delete's hold may not wait for the CQ 28 head doorbell
  db_delete_sq(29);
  push_beat({4'h0, 60'h0}, 1);
  waited = 0;
  while ((db_queue.size() > 0 || db_valid) && waited < 2000) begin
    @(posedge clk_core);
    waited++;
  end
  if (db_queue.size() > 0 || db_valid) begin
    fail($sformatf("the packet after the delete of SQ 29 was not taken within 2,000 cycles, with its refused entry waiting for a tag and every tag held by %s waiting for full CQ 28",
                   holder));
    finish_run();
  end
  close_without_cqe(entry);
  db_delete_sq(28);
  push_beat({4'h0, 60'h0}, 1);
  waited = 0;
  while ((db_queue.size() > 0 || db_valid) && waited < 8000) begin
    @(posedge clk_core);
    waited++;
  end
  if (db_queue.size() > 0 || db_valid)
    fail("the packet after the delete of SQ 28 was not taken within 8,000 cycles with the head of CQ 28 held");
  for (int k = first; k < first + 256; k++)
    close_without_cqe(k);
  cq_hold_head[28] = 0;
  cq_head[28] = cq_tail[28];
  db_cq_head(28, cq_head[28]);
  wait_done("SQ deleted with every tag held", 20000);
  db_delete_cq(28);
  db_delete_cq(29);
endtask

// TAGS
// One-block reads and writes for every port on SQs first_sq to first_sq + 7,
// with their data phases parked, so that each disk takes the commands and
// answers their D2H FISes but completes none.
task automatic queue_parked_commands(int first_sq, int count);
  int id;
  for (int port = 0; port < 8; port++) begin
    disk_park_low[port] = next_disk_lba[port];
    for (int k = 0; k < count; k++)
      submit(id, first_sq + port, k % 2 ? 1 : 2, port + 1, fresh_lba(port + 1, 1), 0);
    disk_park_high[port] = next_disk_lba[port];
    ring(first_sq + port);
  end
endtask

// Waits until every disk holds the given number of tags, or until no disk has
// taken a command for 2,000 cycles.
task automatic wait_disk_tags(int count);
  int total;
  int steady;
  int waited;
  bit reached;
  total = -1;
  steady = 0;
  waited = 0;
  do begin
    int now;
    wait_cycles(10);
    waited += 10;
    now = 0;
    reached = 1;
    for (int port = 0; port < 8; port++) begin
      now += g_disk_outstanding(port);
      if (g_disk_outstanding(port) < count)
        reached = 0;
    end
    steady = now == total ? steady + 10 : 0;
    total = now;
  end while (!reached && steady < 2000 && waited < 40000);
endtask

// A sata reset ends the parked commands, which saves their data phases, and
// the commands still queued then run.
task automatic end_parked_commands(string what);
  wait_cycles(50);
  sata_reset(40);
  for (int port = 0; port < 8; port++)
    disk_park_high[port] = 0;
  wait_done(what, 40000);
endtask

function automatic void check_disk_tags(string when);
  for (int port = 0; port < 8; port++)
    if (g_disk_outstanding(port) != 32)
      fail($sformatf("port %0d: %0d commands at disk %0d %s, with 33 queued and none completed, expected 32", port,
                     g_disk_outstanding(port), port, when));
endfunction

// From the power-up, whatever the flops held, every port must give out all 32
// tags. CQ 1 and SQs 2 to 9 follow the namespace map of the power-up, SQ 2 + p
// for port p.
task automatic every_tag_after_power_up();
  db_create_cq(1, 1024, queue_memory(1024 * 16), 1, 17);
  for (int port = 0; port < 8; port++)
    db_create_sq(port + 2, 64, queue_memory(64 * 64), 1, 2);
  wait_db_idle();
  for (int port = 0; port < 8; port++)
    sq_tail[port + 2] = 0;
  queue_parked_commands(2, 33);
  wait_disk_tags(32);
  check_disk_tags("after power-up");
  end_parked_commands("33 commands a port after power-up");
endtask

task automatic test_tags();
  int id;
  int held[$];
  int waited;
  every_tag_after_power_up();
  setup_queues(8, 64, 64, 1, 2);

  // Disk 2 holds its data phases until all 32 tags are out; 40 are offered.
  disk_hold_count[2] = 32;
  for (int k = 0; k < 40; k++) begin
    submit(id, 3, 2, 3, fresh_lba(3, 1), 0);
    held.push_back(id);
  end
  ring(3);
  waited = 0;
  while (g_port[2].u_disk.outstanding_count() < 32 && waited < 20000) begin
    @(posedge clk_core);
    waited++;
  end
  if (g_port[2].u_disk.outstanding_count() != 32)
    fail($sformatf("disk 2 reached %0d outstanding tags, expected 32", g_port[2].u_disk.outstanding_count()));

  // Other queues go on meanwhile.
  for (int port = 0; port < 8; port++) begin
    if (port != 2) begin
      submit(id, port + 1, 1, port + 1, fresh_lba(port + 1, 4), 3);
      ring(port + 1);
    end
  end
  wait_cycles(4000);
  for (int k = 40; k < command_count; k++)
    if (cmd_port[k] != 2 && !cmd_done[k])
      fail($sformatf("command %0d on port %0d waits behind the full port 2", k, cmd_port[k]));
  disk_hold_count[2] = 0;
  wait_done("32 tags", 40000);

  // Twenty reads on disk 6 wait with their data phases parked, so tags 0 to 19
  // stay busy. Single reads then each take tag 20, the tag whose CQE was posted
  // last, with the CQ head held so that no head doorbell clears a stale
  // full-CQ mark on it.
  disk_park_low[6] = next_disk_lba[6];
  for (int k = 0; k < 20; k++)
    submit(id, 7, 2, 7, fresh_lba(7, 1), 0);
  disk_park_high[6] = next_disk_lba[6];
  ring(7);
  waited = 0;
  while (g_port[6].u_disk.outstanding_count() < 20 && waited < 20000) begin
    @(posedge clk_core);
    waited++;
  end
  cq_hold_head[7] = 1;
  for (int k = 0; k < 4; k++) begin
    submit(id, 7, 2, 7, fresh_lba(7, 1), 0);
    ring(7);
    waited = 0;
    while (!cmd_done[id] && waited < 6000) begin
      @(posedge clk_core);
      waited++;
    end
    if (!cmd_done[id])
      fail($sformatf("read %0d on port 6 not completed with tags 0 to 19 busy and the CQ head held", id));
  end
  cq_hold_head[7] = 0;
  cq_head[7] = cq_tail[7];
  db_cq_head(7, cq_head[7]);
  disk_park_high[6] = 0;
  wait_done("reused tag 20", 40000);

  // Each of CQs 9 to 16 takes one CQE and then stays full, so the flushes
  // that follow complete at their disks and wait for their CQEs. Their tags
  // are then free at the ports and must not be given out again. One flush per
  // port at a time walks every port through tags 0 to 31.
  for (int q = 9; q <= 16; q++) begin
    db_create_cq(q, 2, queue_memory(2 * 16), 1, q + 16);
    db_create_sq(q, 64, queue_memory(64 * 64), q, 2);
    sq_tail[q] = 0;
    cq_hold_head[q] = 1;
  end
  wait_db_idle();
  for (int round = 0; round < 33; round++) begin
    longint issued[8];
    for (int port = 0; port < 8; port++) begin
      issued[port] = flush_issued[port];
      submit(id, port + 9, 0, port + 1, 0, 0);
      ring(port + 9);
    end
    waited = 0;
    for (int port = 0; port < 8; port++)
      while ((flush_ok_index[port] <= issued[port] || !g_disk_quiet(port)) && waited < 5000) begin
        @(posedge clk_core);
        waited++;
      end
    if (waited >= 5000)
      fail($sformatf("flush round %0d not answered by every disk", round));
    wait_cycles(60);
  end
  for (int q = 9; q <= 16; q++) begin
    cq_hold_head[q] = 0;
    cq_head[q] = cq_tail[q];
    db_cq_head(q, cq_head[q]);
  end
  wait_done("flushes behind full CQs", 40000);

  // A port with no signature after a link reset: its queue waits, others go on.
  disk_signature_delay[5] = 64'h7FFF_FFFF;
  sata_reset(40);
  wait_cycles(100);
  held.delete();
  for (int k = 0; k < 4; k++) begin
    submit(id, 6, 2, 6, fresh_lba(6, 1), 0);
    held.push_back(id);
  end
  ring(6);
  for (int port = 0; port < 8; port++) begin
    if (port != 5) begin
      submit(id, port + 1, 2, port + 1, fresh_lba(port + 1, 2), 1);
      ring(port + 1);
    end
  end
  wait_cycles(5000);
  for (int k = 0; k < command_count; k++)
    if (!cmd_done[k] && cmd_port[k] != 5)
      fail($sformatf("command %0d on port %0d waits behind port 5 without a signature", k, cmd_port[k]));
  foreach (held[k])
    if (cmd_done[held[k]] || cmd_at_disk[held[k]])
      fail($sformatf("command %0d for port 5 ran before its signature", held[k]));
  disk_signature_delay[5] = 0;
  wait_done("signature late", 40000);
endtask

// ERRORS
task automatic test_errors();
  int id;
  int waited;
  int first;
  int failing;
  longint address;
  setup_queues(8, 32, 32, 1, 2);

  // Uncorrectable read among six outstanding tags on disk 3
  first = command_count;
  disk_hold_count[3] = 6;
  for (int k = 0; k < 6; k++) begin
    submit(id, 4, k % 2 ? 1 : 2, 4, fresh_lba(4, 2), 1);
    if (k == 2)
      failing = id;
  end
  disk_fail_lba[3] = cmd_disk_lba[failing];
  disk_fail_kind[3] = 1;
  ring(4);
  wait_done("UNC recovery", 40000);
  disk_hold_count[3] = 0;
  resubmit_aborted(first, command_count);
  wait_done("retry after UNC", 40000);

  // IDNF by a D2H FIS while a write data phase runs
  first = command_count;
  disk_hold_count[4] = 2;
  disk_fail_d2h[4] = 1;
  submit(id, 5, 1, 5, fresh_lba(5, 24), 23);
  submit(id, 5, 2, 5, fresh_lba(5, 1), 0);
  disk_fail_lba[4] = cmd_disk_lba[id];
  disk_fail_kind[4] = 2;
  ring(5);
  wait_done("IDNF recovery", 40000);
  disk_hold_count[4] = 0;
  resubmit_aborted(first, command_count);
  wait_done("retry after IDNF", 40000);

  // AXI error responses on data and on a PRP list
  submit(id, 6, 2, 6, fresh_lba(6, 8), 7);
  u_host_memory.inject_write_error(buffer_address(id, 0), buffer_address(id, 0) + 31, 2'b10);
  submit(id, 6, 1, 6, fresh_lba(6, 8), 7);
  u_host_memory.inject_read_error(buffer_address(id, 1024), buffer_address(id, 1024) + 31, 2'b11);
  submit(id, 7, 2, 7, fresh_lba(7, 32), 31);
  address = build_list_address(id);
  u_host_memory.inject_read_error(address, address + 31, 2'b10);
  submit(id, 7, 1, 7, fresh_lba(7, 24), 23);
  address = build_list_address(id);
  u_host_memory.inject_read_error(address, address + 31, 2'b11);

  // Read data dropped after an error on the second list page. The buffer starts
  // 48 bytes into its page, so the rows left to drop are not whole bursts.
  submit(id, 1, 2, 1, fresh_lba(1, 24), 23, 48, 1);
  address = read_qword(read_qword(sq_base[1] + longint'(cmd_slot[id]) * 64 + 32) + 8);
  u_host_memory.inject_read_error(address, address + 31, 2'b10);
  ring(1);
  ring(6);
  ring(7);
  wait_done("AXI data errors", 40000);
  u_host_memory.clear_errors();

  // A flush among queued commands on disk 6
  for (int k = 0; k < 6; k++)
    submit(id, 7, 1, 7, fresh_lba(7, 4), 3);
  submit(id, 7, 0, 7, 0, 0);
  for (int k = 0; k < 6; k++)
    submit(id, 7, 2, 7, fresh_lba(7, 4), 3);
  submit(id, 7, 0, 7, 0, 0);
  submit(id, 7, 0, 7, 0, 0);
  ring(7);
  wait_done("flush among queued commands", 40000);

  // Flushes that disk 2 fails. ABRT maps to Internal Error, UNC wins over
  // IDNF, and no log read follows.
  disk_flush_error[2] = 8'h04;
  submit(id, 3, 0, 3, 0, 0);
  ring(3);
  wait_done("failed flush", 20000);
  disk_flush_error[2] = 8'h50;
  submit(id, 3, 0, 3, 0, 0);
  submit(id, 3, 0, 3, 0, 0);
  ring(3);
  wait_done("failed flush with UNC and IDNF", 20000);
  submit(id, 3, 0, 3, 0, 0);
  ring(3);
  wait_done("flush after failed flushes", 20000);

  // ABRT in the NCQ log maps to Internal Error for the failed tag.
  first = command_count;
  disk_hold_count[1] = 3;
  for (int k = 0; k < 3; k++) begin
    submit(id, 2, 2, 2, fresh_lba(2, 1), 0);
    if (k == 1)
      failing = id;
  end
  disk_fail_lba[1] = cmd_disk_lba[failing];
  disk_fail_kind[1] = 3;
  ring(2);
  wait_done("ABRT recovery", 40000);
  disk_hold_count[1] = 0;
  resubmit_aborted(first, command_count);
  wait_done("retry after ABRT", 40000);

  recovery_behind_read_data();

  // One flush on every disk behind four reads, while more reads keep arriving
  // faster than the disk answers them. The slow answers leave reads queued
  // at each port when its flush has waited 511 clk_sata cycles.
  for (int port = 0; port < 8; port++) begin
    disk_answer_delay[port] = 100;
    for (int k = 0; k < 4; k++)
      submit(id, port + 1, 2, port + 1, fresh_lba(port + 1, 1), 0);
    ring(port + 1);
  end
  wait_cycles(300);
  for (int port = 0; port < 8; port++) begin
    submit(id, port + 1, 0, port + 1, 0, 0);
    ring(port + 1);
  end
  for (int k = 0; k < 24; k++) begin
    for (int port = 0; port < 8; port++) begin
      submit(id, port + 1, 2, port + 1, fresh_lba(port + 1, 1), 0);
      ring(port + 1);
    end
    wait_cycles(200);
  end
  wait_done("flush wait", 40000);
  for (int port = 0; port < 8; port++)
    disk_answer_delay[port] = 0;

  // A read DMA Setup for a parked tag comes between the DMA Setup and the Data
  // FIS of another read, on every disk. The port drops it, and the parked read
  // runs its own phase once released.
  for (int port = 0; port < 8; port++) begin
    disk_park_low[port] = next_disk_lba[port];
    submit(id, port + 1, 2, port + 1, fresh_lba(port + 1, 1), 0);
    disk_park_high[port] = next_disk_lba[port];
    ring(port + 1);
  end
  waited = 0;
  for (int port = 0; port < 8; port++)
    while (g_disk_outstanding(port) < 1 && waited < 10000) begin
      @(posedge clk_core);
      waited++;
    end
  wait_cycles(400);
  for (int port = 0; port < 8; port++) begin
    disk_stray_setup[port] = 1;
    submit(id, port + 1, 2, port + 1, fresh_lba(port + 1, 2), 1);
    ring(port + 1);
  end
  wait_cycles(3000);
  for (int port = 0; port < 8; port++) begin
    if (disk_stray_setup[port])
      fail($sformatf("disk %0d sent no stray DMA Setup", port));
    disk_park_high[port] = 0;
  end
  wait_done("stray DMA Setup", 20000);

  error_sweep();

  // Error response to an SQE fetch, then to a CQE write: the first code stays.
  err_expected = 1;
  submit(id, 1, 2, 1, fresh_lba(1, 1), 0);
  address = sq_base[1] + longint'(cmd_slot[id]) * 64;
  u_host_memory.inject_read_error(address, address + 63, 2'b10);
  cmd_dropped[id] = 1;
  ring(1);
  wait_fatal(1);
  cmd_done[id] = 1;
  open_commands--;
  port_pending[0]--;
  sq_pending[cmd_sq[id]]--;
  if (cmd_fetches[id] > 0)
    port_open[0]--;
  submit(id, 2, 2, 2, fresh_lba(2, 1), 0);
  address = cq_base[2] + longint'(cq_aw_tail[2]) * 16;
  u_host_memory.inject_write_error(address, address + 15, 2'b10);
  ring(2);
  wait_done("CQE write error after the fetch error", 20000);
  wait_cycles(100);
  if (!err_fatal || err_code != 1)
    fail($sformatf("err_fatal %b code %0h after a second error, expected code 1 kept", err_fatal, err_code));
  core_reset(40);
  wait_cycles(4);
  if (err_fatal)
    fail("err_fatal still high after core reset");

  setup_queues(8, 32, 32, 1, 2);
  err_expected = 2;
  submit(id, 3, 2, 3, fresh_lba(3, 1), 0);
  address = cq_base[3] + longint'(cq_aw_tail[3]) * 16;
  u_host_memory.inject_write_error(address, address + 15, 2'b11);
  ring(3);
  wait_done("CQE write error", 20000);
  wait_fatal(2);
  wait_cycles(100);
  core_reset(40);
  setup_queues(8, 32, 32, 1, 2);
  mixed_traffic(2, 4);
  wait_done("after fatal errors", 40000);
endtask

// An 8 KiB read on port 0 has sent all its data and its Set Device Bits is held
// back. A one-sector read then fails by Set Device Bits with ERR, and the log
// names it, so the first read ends aborted while its data writes wait 1,200
// clk_core cycles for their responses. Its CQE must wait for all of them.
task automatic recovery_behind_read_data();
  int id;
  int waited;
  wait_cycles(200);
  slow_responses(1200);
  submit(id, 1, 2, 1, fresh_lba(1, 16), 15);
  ring(1);
  waited = 0;
  while (g_port[0].u_disk.done_count() == 0 && waited < 40000) begin
    @(posedge clk_core);
    waited++;
  end
  if (waited >= 40000)
    fail($sformatf("read %0d: disk 0 did not send its data", id));
  submit(id, 1, 2, 1, fresh_lba(1, 1), 0);
  disk_fail_lba[0] = cmd_disk_lba[id];
  disk_fail_kind[0] = 1;
  ring(1);
  wait_done("read aborted by recovery behind its data", 20000);
  restore_responses();
endtask

// ERROR FIS AGAINST A NEW COMMAND
// A new read is rung on each port in turn, and its disk sends an error FIS
// that ends a set number of clk_sata cycles after the doorbell. With the host
// answering at once and nothing else running, a read reaches its port a fixed
// time after its doorbell, so the rounds step the error across that arrival
// one clk_sata cycle at a time. The first read of a round, on port 0, also
// wakes the idle clk_sata, which costs it a cycle, so its error comes a cycle
// later. Every read is parked at its disk, and one sent after the recovery is
// the tag that the next round's error fails.
localparam int SWEEP_ROUNDS = 4;
localparam int SWEEP_END[SWEEP_ROUNDS] = '{10, 10, 11, 11};  // doorbell to the error's last dword, clk_sata cycles
localparam bit SWEEP_D2H[SWEEP_ROUNDS] = '{0, 1, 0, 1};      // D2H Register FIS, else Set Device Bits
localparam int SWEEP_WAKE = 1;              // added on port 0
localparam int SWEEP_SPACING = 32;          // clk_core cycles between the doorbells
localparam int SWEEP_REACTION = 4;          // as the disks check it

function automatic longint sata_cycle_now();
  return g_port[0].u_disk.sata_cycle;
endfunction

function automatic int parked_read(int port);
  int id;
  id = command_writer::write_entry(port + 1, 2, port + 1, fresh_lba(port + 1, 1), 0, 0, 0, 0, 0, stimulus_random);
  disk_park_high[port] = next_disk_lba[port];
  return id;
endfunction

task automatic sweep_round(input int offset, input bit d2h, output longint gaps[8]);
  int waited;

  // A failing tag at every disk
  for (int port = 0; port < 8; port++) begin
    if (g_disk_outstanding(port) == 0) begin
      wait_sq_space(port + 1);
      void'(parked_read(port));
      ring(port + 1);
    end
  end
  waited = 0;
  for (int port = 0; port < 8; port++)
    while (g_disk_acknowledged(port) == 0 && waited < 5000) begin
      @(posedge clk_core);
      waited++;
    end
  wait_db_idle();

  // The D2H FIS of a read issued before the error comes after it, so that the
  // error keeps its time on the receive stream.
  for (int port = 0; port < 8; port++) begin
    disk_answer_delay[port] = 16;
    disk_fail_d2h[port] = d2h;
    wait_sq_space(port + 1);
    sweep_read[port] = parked_read(port);
    sweep_offered[port] = 0;
    sweep_error_end[port] = 0;
    do @(posedge clk_core); while (upcoming_edge % 4 != 0);
    ring(port + 1);
    #(drive_delay / 2);
    disk_error_at[port] = sata_cycle_now() + offset + (port == 0 ? SWEEP_WAKE : 0) - (d2h ? 5 : 2);
    wait_cycles(SWEEP_SPACING - 4);
  end

  // The round ends once every error is recovered and only parked reads are open.
  waited = 0;
  forever begin
    bit settled;
    int parked;
    settled = 1;
    parked = 0;
    for (int port = 0; port < 8; port++) begin
      if (sweep_offered[port] == 0 || port_halted[port])
        settled = 0;
      if (!cmd_done[sweep_read[port]])
        parked++;
    end
    if (settled && open_commands == parked && db_queue.size() == 0 && !db_valid && msix_expected.size() == 0)
      break;
    if (waited > 20000) begin
      fail("error sweep: a round did not settle");
      break;
    end
    @(posedge clk_core);
    waited++;
  end
  for (int port = 0; port < 8; port++) begin
    gaps[port] = sweep_offered[port] - sweep_error_end[port];
    if (sweep_offered[port] == 0 || sweep_error_end[port] == 0)
      fail($sformatf("error sweep: port %0d saw no error FIS or no read", port));
    disk_answer_delay[port] = 0;
    disk_fail_d2h[port] = 0;
    sweep_read[port] = -1;
  end
endtask

task automatic error_sweep();
  longint gaps[8];
  bit ahead[8];
  bit behind[8];
  string line;
  string kind;
  u_host_memory.latency_min = 2;
  u_host_memory.latency_max = 2;
  u_host_memory.ready_gap_pct = 0;
  u_host_memory.valid_gap_pct = 0;
  db_gap_pct = 0;
  disk_response_delay = 0;
  for (int port = 0; port < 8; port++) begin
    disk_park_low[port] = next_disk_lba[port];
    ahead[port] = 0;
    behind[port] = 0;
  end

  for (int round = 0; round < SWEEP_ROUNDS; round++) begin
    sweep_round(SWEEP_END[round], SWEEP_D2H[round], gaps);
    line = "";
    for (int port = 0; port < 8; port++) begin
      line = {line, $sformatf(" %0d", gaps[port])};
      if (gaps[port] <= SWEEP_REACTION)
        ahead[port] = 1;
      else
        behind[port] = 1;
    end
    if (SWEEP_D2H[round])
      kind = "D2H Register";
    else
      kind = "Set Device Bits";
    $display("error sweep: %s FIS ending %0d clk_sata cycles after the doorbell (%0d on port 0), read offered after it on ports 0 to 7 by:%s",
             kind, SWEEP_END[round], SWEEP_END[round] + SWEEP_WAKE, line);
  end
  for (int port = 0; port < 8; port++) begin
    if (!ahead[port] || !behind[port])
      fail($sformatf("error sweep: port %0d did not meet the error on both sides of its reaction", port));
    disk_park_high[port] = 0;
  end

  disk_response_delay = 12;
  db_gap_pct = 10;
  u_host_memory.latency_min = 2;
  u_host_memory.latency_max = 24;
  u_host_memory.ready_gap_pct = 25;
  u_host_memory.valid_gap_pct = 20;
  wait_done("error sweep", 20000);
endtask

function automatic longint build_list_address(int id);
  longint address;
  address = read_qword(sq_base[cmd_sq[id]] + longint'(cmd_slot[id]) * 64 + 32);
  return address & ~longint'(31);
endfunction

task automatic wait_fatal(int code);
  int waited;
  waited = 0;
  while (!err_fatal && waited < 5000) begin
    @(posedge clk_core);
    waited++;
  end
  if (!err_fatal || err_code != code)
    fail($sformatf("err_fatal %b code %0h, expected code %0h", err_fatal, err_code, code));
endtask

// RESETS IN MID-TRAFFIC
task automatic test_reset_core();
  tags_held_through_core_reset(0);
  tags_held_through_core_reset(1);
  tags_held_through_core_reset(2);
  setup_queues(8, 32, 32, 1, 2);
  mixed_traffic(4, 16);
  wait_cycles(1500);
  core_reset(40);
  setup_queues(8, 32, 32, 1, 2);
  mixed_traffic(3, 8);
  wait_done("after core reset", 60000);
  core_reset_behind_read_data();
  reserved_tag_through_host_reset(1);
endtask

// Every tag of every port is held at its disk, its data phase parked, when the
// core is reset. The old commands then end as their disks complete them, or
// are lost in a sata reset that follows (ending 1), or in host and sata resets
// asserted with the core reset as at power-up, the sata reset released first
// (ending 2). Every port must then give out all 32 tags again. The sata reset
// that ends the new commands also keeps a tag lost in one case from holding
// back the next.
task automatic tags_held_through_core_reset(int ending);
  string how;
  how = ending == 0 ? "its disk completed the old commands" :
        ending == 1 ? "a sata reset followed" : "host and sata resets came with it";
  wait_disks_quiet(40000);
  setup_queues(8, 64, 64, 1, 2);
  queue_parked_commands(1, 32);
  wait_disk_tags(32);
  for (int port = 0; port < 8; port++)
    if (g_disk_outstanding(port) != 32)
      fail($sformatf("port %0d: %0d tags at disk %0d before the core reset, expected 32, so the case is not reached",
                     port, g_disk_outstanding(port), port));
  wait_cycles(50);
  if (ending == 2)
    all_resets_together(40);
  else
    core_reset(40);
  if (ending == 1) begin
    wait_cycles(50);
    sata_reset(40);
  end
  for (int port = 0; port < 8; port++)
    disk_park_high[port] = 0;
  wait_disks_quiet(40000);
  if (!all_disks_quiet())
    fail("commands held across the core reset did not end at their disks");
  wait_cycles(200);

  setup_queues(8, 64, 64, 1, 2);
  queue_parked_commands(1, 33);
  wait_disk_tags(32);
  check_disk_tags($sformatf("after every tag was held at the disk across a core reset and %s", how));
  end_parked_commands("33 commands a port after tags held across a core reset");
endtask

// On every port a read has sent its data and its Set Device Bits, and its data
// writes wait 3,000 clk_core cycles for their responses, when the core reset
// comes. Reads parked at the disk hold the port's lower tags, so that the read
// runs on tag (6 + port) % 8 and tags 0 to 7 are each met on one port. The
// walker still owes that read's data done, so its tag stays reserved and a
// read issued after the reset must take another. On the reserved tag it would
// take the old data done as its own, and its CQE would go out ahead of the
// write responses of its own data, which are slowed to 400 cycles for it.
task automatic core_reset_behind_read_data();
  int id;
  int running[8];
  int fresh[8];
  int first;
  int waited;
  bit pending;
  bit ended[int];

  // Commands dropped by the first core reset may still run at the disks.
  wait_disks_quiet(40000);
  first = command_count;
  u_host_memory.b_latency_min = 1500;
  u_host_memory.b_latency_max = 1500;
  for (int port = 0; port < 8; port++) begin
    disk_park_low[port] = next_disk_lba[port];
    for (int k = 0; k < (6 + port) % 8; k++)
      submit(id, port + 1, 2, port + 1, fresh_lba(port + 1, 1), 0);
    disk_park_high[port] = next_disk_lba[port];
    submit(running[port], port + 1, 2, port + 1, fresh_lba(port + 1, 1), 0);
    ring(port + 1);
  end
  waited = 0;
  do begin
    @(posedge clk_core);
    waited++;
    pending = 0;
    for (int port = 0; port < 8; port++)
      if (cmd_outcome[running[port]] == DONE_NONE)
        pending = 1;
  end while (pending && waited < 10000);
  if (pending)
    fail("reads ahead of the core reset not done at their disks");
  wait_cycles(50);
  core_reset(40);
  u_host_memory.b_latency_min = 200;
  u_host_memory.b_latency_max = 200;

  setup_queues(8, 32, 32, 1, 2);
  for (int port = 0; port < 8; port++) begin
    submit(fresh[port], port + 1, 2, port + 1, fresh_lba(port + 1, 1), 0);
    ring(port + 1);
  end
  waited = 0;
  do begin
    @(posedge clk_core);
    waited++;
    pending = 0;
    for (int port = 0; port < 8; port++)
      if (!cmd_at_disk[fresh[port]])
        pending = 1;
  end while (pending && waited < 5000);
  for (int port = 0; port < 8; port++)
    if (!write_awaits_response(buffer_address(running[port], 0)))
      fail($sformatf("port %0d: the data write of the read ahead of the core reset had its response before the new read reached the disk, so the case is not reached",
                     port));
  for (int port = 0; port < 8; port++)
    disk_park_high[port] = 0;
  for (int port = 0; port < 8; port++)
    wait_command(fresh[port], 20000);
  u_host_memory.b_latency_min = 2;
  u_host_memory.b_latency_max = 20;
  wait_done("reads after a core reset behind read data", 40000);

  // The reads dropped by the reset still move their data, behind slow responses.
  waited = 0;
  do begin
    wait_cycles(16);
    waited += 16;
    pending = 0;
    for (int command = first; command < fresh[0]; command++)
      if (!ended.exists(command)) begin
        if (command_ended(command))
          ended[command] = 1;
        else
          pending = 1;
      end
  end while (pending && waited < 40000);
  if (pending)
    fail("reads dropped by the core reset did not move all their data");
endtask

task automatic test_reset_host();
  int first;
  int id;
  int waited;
  setup_queues(8, 32, 32, 1, 2);
  first = command_count;
  mixed_traffic(4, 16);
  wait_cycles(1500);
  host_reset(40);
  wait_done("through host reset", 60000);
  resubmit_aborted(first, command_count);
  mixed_traffic(2, 8);
  wait_done("after host reset", 60000);

  // Twenty writes on every port have moved all their data, and the disks hold
  // their Set Device Bits, so tags 0 to 19 wait only for the disk when the
  // host reset comes. Each must still complete once the disk answers.
  for (int port = 0; port < 8; port++) begin
    disk_hold_done[port] = 1;
    for (int k = 0; k < 20; k++)
      submit(id, port + 1, 1, port + 1, fresh_lba(port + 1, 1), 0);
    ring(port + 1);
  end
  waited = 0;
  for (int port = 0; port < 8; port++)
    while (g_disk_done_count(port) < 20 && waited < 40000) begin
      @(posedge clk_core);
      waited++;
    end
  if (waited >= 40000)
    fail("writes not done at the disks before the host reset");
  wait_cycles(100);
  host_reset(40);
  for (int port = 0; port < 8; port++)
    disk_hold_done[port] = 0;
  wait_done("writes cut by a host reset", 40000);

  // Again with clk_host idle, so that the reset must wake its domain.
  wait_cycles(200);
  host_reset(40);
  mixed_traffic(1, 4);
  wait_done("after host reset while idle", 40000);
  reserved_tag_through_host_reset(0);
endtask

// Core and host reset asserted at the same edge
task automatic core_and_host_reset(int cycles);
  fork
    core_reset(cycles);
    begin
      @(negedge rst_core_n);
      rst_host_n = 0;
      for (int q = 1; q <= NUM_QUEUES; q++)
        cq_aw_tail[q] = cq_tail[q];
      cqe_aw_head.delete();
      cqe_aw_edge.delete();
      wait_cycles(cycles);
      do @(posedge clk_core); while (!host_tick);
      #(drive_delay);
      rst_host_n = 1;
    end
  join
endtask

// Core, host and sata resets asserted at the same edge, as at power-up. The
// sata reset is released first, and the host reset 16 cycles later.
task automatic all_resets_together(int cycles);
  for (int port = 0; port < 8; port++)
    flush_wait_edge[port] = 0;
  fork
    core_reset(cycles + 16);
    begin
      @(negedge rst_core_n);
      rst_host_n = 0;
      rst_sata_n = 0;
      for (int port = 0; port < 8; port++)
        signature_seen[port] = 0;
      for (int q = 1; q <= NUM_QUEUES; q++)
        cq_aw_tail[q] = cq_tail[q];
      cqe_aw_head.delete();
      cqe_aw_edge.delete();
      wait_cycles(cycles);
      release_at_sata_edge(0, 0, 1);
      wait_cycles(12);
      release_at_sata_edge(0, 1, 0);
    end
  join
endtask

// Read R1 waits at disk 0 before its data phase when the core is reset, so its
// tag stays reserved. A host reset follows, or comes with the core reset. Then
// AW is held with a data write of port 1 waiting, and disk 0 runs R1's data phase,
// which the walker ends without a context. Its done waits behind the held
// bursts while R1's completion frees the tag at the port. A new read R2 on
// port 0 must not take that done as its own.
task automatic reserved_tag_through_host_reset(bit together);
  int id;
  int read;
  int waited;
  string resets;
  resets = together ? "core and host reset" : "core reset and host reset";
  disk_park_low[0] = next_disk_lba[0];
  submit(id, 1, 2, 1, fresh_lba(1, 1), 0);
  disk_park_high[0] = next_disk_lba[0];
  ring(1);
  waited = 0;
  while (g_disk_outstanding(0) < 1 && waited < 5000) begin
    @(posedge clk_core);
    waited++;
  end
  if (together) begin
    core_and_host_reset(40);
  end else begin
    core_reset(40);
    wait_cycles(50);
    host_reset(40);
  end
  setup_queues(8, 32, 32, 1, 2);
  submit(id, 2, 2, 2, fresh_lba(2, 2), 1);
  ring(2);
  waited = 0;
  while (!cmd_at_disk[id] && waited < 3000) begin
    @(posedge clk_core);
    waited++;
  end
  u_host_memory.aw_held = 1;
  waited = 0;
  while (!(axi_awvalid && axi_awid >= 8) && waited < 3000) begin
    @(posedge clk_core);
    waited++;
  end
  if (waited >= 3000)
    fail($sformatf("read %0d on port 1 offered no data write while AW was held", id));
  wait_cycles(20);
  disk_park_high[0] = 0;
  waited = 0;
  while (g_disk_outstanding(0) > 0 && waited < 6000) begin
    @(posedge clk_core);
    waited++;
  end
  wait_cycles(50);
  submit(read, 1, 2, 1, fresh_lba(1, 1), 0);
  ring(1);
  waited = 0;
  while (!cmd_at_disk[read] && waited < 3000) begin
    @(posedge clk_core);
    waited++;
  end
  wait_cycles(50);
  u_host_memory.aw_held = 0;
  wait_command(read, 10000);
  if (cmd_status[read] != ST_SUCCESS)
    fail($sformatf("read %0d on port 0 after a reserved tag's %s: %s, expected success", read, resets,
                   status_text(cmd_status[read])));
  wait_done("read after a reserved tag's host reset", 20000);
endtask

task automatic test_reset_sata();
  int first;
  setup_queues(8, 32, 32, 1, 2);
  first = command_count;
  mixed_traffic(4, 16);
  wait_cycles(1500);
  sata_reset(40);
  wait_done("through sata reset", 60000);
  resubmit_aborted(first, command_count);
  mixed_traffic(2, 8);
  wait_done("after sata reset", 60000);

  // Again with clk_sata idle, so that the reset must wake its domain.
  wait_cycles(200);
  sata_reset(40);
  mixed_traffic(1, 4);
  wait_done("after sata reset while idle", 40000);

  sata_reset_behind_read_data();
  sata_reset_behind_failed_write();
endtask

// Slow write responses and prompt answers from disk 0 and the host
task automatic slow_responses(int response_cycles);
  u_host_memory.latency_min = 4;
  u_host_memory.latency_max = 4;
  u_host_memory.b_latency_min = response_cycles / 2;
  u_host_memory.b_latency_max = response_cycles / 2;
  u_host_memory.ready_gap_pct = 0;
  u_host_memory.valid_gap_pct = 0;
  disk_phase_delay = 0;
  disk_response_delay = 0;
  disk_hold_done[0] = 1;
endtask

task automatic restore_responses();
  u_host_memory.latency_min = 2;
  u_host_memory.latency_max = 24;
  u_host_memory.b_latency_min = 2;
  u_host_memory.b_latency_max = 20;
  u_host_memory.ready_gap_pct = 25;
  u_host_memory.valid_gap_pct = 20;
  disk_phase_delay = 24;
  disk_response_delay = 12;
  disk_hold_done[0] = 0;
endtask

// True while a data write burst holding the address has its W beats in and no response.
function automatic bit write_awaits_response(longint address);
  foreach (u_host_memory.resp_addr[k])
    if (address >= u_host_memory.resp_addr[k] && address < u_host_memory.resp_addr[k] +
        32 * (longint'(u_host_memory.resp_len[k]) + 1))
      return 1;
  return 0;
endfunction

// An 8 KiB read on port 0 has sent all its data, its disk holds the Set Device
// Bits, and the last data write waits 300 clk_core cycles for its response when
// the sata reset comes. The read ends aborted, and its CQE must still wait for
// every write response.
task automatic sata_reset_behind_read_data();
  int id;
  int waited;
  wait_cycles(200);
  slow_responses(300);
  submit(id, 1, 2, 1, fresh_lba(1, 16), 15);
  ring(1);
  waited = 0;
  while (!write_awaits_response(buffer_address(id, 8192 - 32)) && waited < 40000) begin
    @(posedge clk_core);
    waited++;
  end
  if (waited >= 40000)
    fail($sformatf("read %0d: its last data write never waited for a response", id));
  sata_reset(40);
  wait_done("read cut by a sata reset behind its data", 20000);
  restore_responses();
endtask

// A 1 KiB read on port 0 gets an error response to its first data write. Its
// disk has completed it, and its last data write still waits for a response,
// when a sata reset comes. The data transfer had not ended, so the read ends
// with Command Abort Requested.
task automatic sata_reset_behind_failed_write();
  int id;
  int waited;
  longint first_line;
  wait_cycles(200);
  slow_responses(300);
  disk_hold_done[0] = 0;
  submit(id, 1, 2, 1, fresh_lba(1, 2), 1);
  first_line = buffer_address(id, 0);
  u_host_memory.inject_write_error(first_line, first_line + 31, 2'b10);
  ring(1);
  waited = 0;
  while (!(cmd_outcome[id] != DONE_NONE && cmd_axi_error[id] && write_awaits_response(buffer_address(id, 1024 - 32)))
         && waited < 20000) begin
    @(posedge clk_core);
    waited++;
  end
  if (!write_awaits_response(buffer_address(id, 1024 - 32)) || cmd_outcome[id] == DONE_NONE || !cmd_axi_error[id])
    fail($sformatf("read %0d: not completed by its disk with an AXI error and its last write waiting, so no outcomes meet", id));
  sata_reset(40);
  wait_command(id, 20000);
  if (cmd_status[id] != ST_ABORT)
    fail($sformatf("read %0d with an AXI error, completed by its disk and cut by a sata reset before its last write response: %s, expected %s",
                   id, status_text(cmd_status[id]), status_text(ST_ABORT)));
  wait_done("read with an AXI error cut by a sata reset", 20000);
  restore_responses();
endtask

// BACK-TO-BACK R BURSTS FOR ONE STAGING PAIR
task automatic test_bursts();
  int id;
  longint stalls;
  setup_queues(8, 32, 32, 0, 2);
  u_host_memory.pair_bursts = 1;
  u_host_memory.latency_min = 1;
  u_host_memory.latency_max = 2;
  u_host_memory.ready_gap_pct = 0;
  u_host_memory.valid_gap_pct = 0;
  disk_phase_delay = 0;
  disk_response_delay = 0;
  disk_auto_activate_pct = 100;
  measure_window = 1;
  for (int port = 0; port < 8; port += 4) begin
    for (int k = 0; k < 6; k++) begin
      submit(id, port + 1, 1, port + 1, fresh_lba(port + 1, 16), 15);
      submit(id, port + 2, 1, port + 2, fresh_lba(port + 2, 16), 15);
    end
    ring(port + 1);
    ring(port + 2);
    wait_done("bursts", 60000);
  end
  measure_window = 0;
  stalls = 0;
  for (int port = 0; port < 8; port++)
    stalls += stall_count[port][0] + stall_count[port][1];
  $display("bursts: %0d stall cycles on the FIS streams", stalls);
  if (stalls != 0)
    fail($sformatf("%0d FIS stall cycles with back-to-back bursts for one staging pair", stalls));
  for (int port = 0; port < 8; port++)
    if (port % 4 < 2 && busy_count[port][1] == 0)
      fail($sformatf("no write data reached disk %0d", port));

  // Single writes
  // Each write's data burst is the only read in flight, so its pair must not be held after it.
  for (int round = 0; round < 2; round++) begin
    for (int port = 0; port < 8; port++) begin
      submit(id, port + 1, 1, port + 1, fresh_lba(port + 1, 1), 0);
      ring(port + 1);
      wait_done("single write", 20000);
    end
  end

  interleaved_pair_reads();
  held_pair_reads();
endtask

// Read data of pairs 1 and 2 interleaved beat by beat while ports 2 to 5
// stream 512-byte writes, with the host answering 6 to 16 clk_host cycles
// after AR as in the sustained workload. No transmit stall is allowed.
task automatic interleaved_pair_reads();
  int id;
  longint stalls;
  for (int port = 0; port < 8; port++)
    stall_count[port][1] = 0;
  u_host_memory.pair_bursts = 0;
  u_host_memory.interleave_reads = 1;
  u_host_memory.interleaved_beats = 0;
  u_host_memory.latency_min = 6;
  u_host_memory.latency_max = 16;
  measure_window = 1;
  for (int k = 0; k < 8; k++)
    for (int port = 2; port < 6; port++)
      submit(id, port + 1, 1, port + 1, fresh_lba(port + 1, 1), 0);
  for (int port = 2; port < 6; port++)
    ring(port + 1);
  wait_done("interleaved read data", 40000);
  measure_window = 0;
  u_host_memory.interleave_reads = 0;
  stalls = 0;
  for (int port = 0; port < 8; port++)
    stalls += stall_count[port][1];
  $display("interleaved read data: %0d beats taken inside another ID's burst, %0d transmit stall cycles",
           u_host_memory.interleaved_beats, stalls);
  if (u_host_memory.interleaved_beats == 0)
    fail("no read data beat was interleaved with another burst");
  if (stalls != 0)
    fail($sformatf("%0d transmit stall cycles with read data interleaved by ID", stalls));
endtask

// Interleaved read data with the pair whose burst just ended served first, so
// that its beats meet another ID's burst under way. One beat is offered every
// third clk_host cycle. The walker takes beats faster than that, so the block's
// read buffer cannot fill and axi_rready may be low for a waiting beat only
// outside a burst.
task automatic held_pair_reads();
  int id;
  u_host_memory.pair_bursts = 0;
  u_host_memory.interleave_reads = 1;
  u_host_memory.held_pair_first = 1;
  u_host_memory.beat_spacing = 2;
  u_host_memory.burst_ready_check = 1;
  u_host_memory.burst_ready_misses = 0;
  u_host_memory.held_pair_offers = 0;
  u_host_memory.latency_min = 1;
  u_host_memory.latency_max = 2;
  for (int port = 0; port < 4; port++)
    submit(id, port + 1, 1, port + 1, fresh_lba(port + 1, 8), 7);
  for (int port = 0; port < 4; port++)
    ring(port + 1);
  wait_done("held pair read data", 20000);
  u_host_memory.interleave_reads = 0;
  u_host_memory.held_pair_first = 0;
  u_host_memory.beat_spacing = 0;
  u_host_memory.burst_ready_check = 0;
  $display("held pair read data: %0d beats offered inside their pair's hold with another burst under way, %0d cycles of axi_rready low for a beat inside a burst",
           u_host_memory.held_pair_offers, u_host_memory.burst_ready_misses);
  if (u_host_memory.held_pair_offers == 0)
    fail("no beat was offered inside its pair's hold with another burst under way");
endtask

// DOORBELL LATENCY
// One doorbell at each clk_core phase of clk_sata, so that the worst
// alignment with the divided clocks is the figure.
task automatic test_latency();
  int id;
  longint worst;
  setup_queues(1, 16, 16, 0, 0);
  wait_done("setup", 2000);
  worst = -1;
  for (int phase = 0; phase < 4; phase++) begin
    wait_cycles(200);
    do @(posedge clk_core); while (upcoming_edge % 4 != phase);
    submit(id, 1, 2, 1, fresh_lba(1, 1), 0);
    latency_slot_address = sq_base[1] + longint'(cmd_slot[id]) * 64;
    latency_arvalid_edge = 0;
    db_gap_pct = 0;
    ring(1);
    wait_done("latency", 20000);
    if (latency_arvalid_edge == 0) begin
      fail("no axi_arvalid for the entry");
    end else begin
      $display("doorbell taken at phase %0d: axi_arvalid after %0d clk_core cycles", phase,
               latency_arvalid_edge - 1 - latency_accept_edge);
      if (latency_arvalid_edge - 1 - latency_accept_edge > worst)
        worst = latency_arvalid_edge - 1 - latency_accept_edge;
    end
  end
  $display("FIGURE doorbell_latency_cycles %0d", worst);
endtask

// IDLE WINDOW
task automatic test_idle();
  bit [1023:0] axi_start;
  bit [527:0] fis_start;
  setup_queues(8, 16, 16, 1, 2);
  mixed_traffic(1, 4);
  wait_done("traffic before idle", 40000);
  wait_cycles(200);
  axi_start = axi_outputs;
  fis_start = fis_outputs;
  $display("FIGURE window_start_ns %0d", longint'($realtime));
  for (int cycle = 0; cycle < 4000; cycle++) begin
    @(posedge clk_core);
    if (axi_outputs != axi_start || fis_outputs != fis_start || axi_arvalid || axi_awvalid || axi_wvalid ||
        fis_tx_valid != 0 || msix_valid || err_fatal) begin
      fail("the block moved in the idle window");
      break;
    end
  end
  $display("FIGURE window_end_ns %0d", longint'($realtime));
endtask

// SUSTAINED WORKLOAD
// Two SQs per port, each topped up to WORKLOAD_OPEN commands every
// WORKLOAD_PERIOD cycles. Reads, writes and flushes come 1:1:6, reads and
// writes of one 512-byte sector.
localparam int WORKLOAD_QUEUES = 16;
localparam int WORKLOAD_OPEN = 15;
localparam int WORKLOAD_PERIOD = 10;

bit workload_running;

task automatic offer_workload();
  int id;
  while (workload_running) begin
    for (int q = 1; q <= WORKLOAD_QUEUES; q++) begin
      int port;
      int added;
      port = (q - 1) % 8;
      added = 0;
      while (sq_pending[q] < WORKLOAD_OPEN && (sq_tail[q] + 1) % sq_size[q] != sq_head_seen[q]) begin
        int kind;
        kind = workload_random.below(8);
        if (kind == 0)
          submit(id, q, 2, port + 1, fresh_lba(port + 1, 1), 0, 512 * workload_random.below(8), 0, 0, 0,
                 workload_random);
        else if (kind == 1)
          submit(id, q, 1, port + 1, fresh_lba(port + 1, 1), 0, 512 * workload_random.below(8), 0, 0, 0,
                 workload_random);
        else
          submit(id, q, 0, port + 1, 0, 0, 0, 0, 0, 0, workload_random);
        added++;
      end
      if (added > 0)
        ring(q);
    end
    wait_cycles(WORKLOAD_PERIOD);
  end
endtask

task automatic test_workload();
  int warmup_cycles;
  int window_cycles;
  longint window;
  longint stalls;
  longint commands;
  longint interval;
  longint lowest;
  setup_queues(WORKLOAD_QUEUES, 256, 256, 1, 2);
  u_host_memory.latency_min = 6;
  u_host_memory.latency_max = 16;
  disk_phase_delay = 0;
  disk_response_delay = 0;
  disk_auto_activate_pct = 100;
  msix_gap_pct = 5;
  db_gap_pct = 0;
  workload_running = 1;
  fork
    offer_workload();
  join_none
  warmup_cycles = WARMUP_CYCLES;
  window_cycles = WINDOW_CYCLES;
  void'($value$plusargs("warmup_cycles=%d", warmup_cycles));
  void'($value$plusargs("window_cycles=%d", window_cycles));
  wait_cycles(warmup_cycles);
  measure_window = 1;
  window_start_edge = edge_count;
  $display("FIGURE window_start_ns %0d", longint'($realtime));
  wait_cycles(window_cycles);
  measure_window = 0;
  window_end_edge = edge_count;
  $display("FIGURE window_end_ns %0d", longint'($realtime));
  workload_running = 0;

  // Figures of the window, printed before the drain so that a hang still reports them
  window = window_end_edge - window_start_edge;
  stalls = 0;
  lowest = 100;
  for (int port = 0; port < 8; port++) begin
    for (int direction = 0; direction < 2; direction++) begin
      longint share;
      stalls += stall_count[port][direction];
      share = busy_count[port][direction] * 100 / (window / 4);
      $display("port %0d %s: %0d of %0d clk_sata cycles busy, %0d stalls", port, direction ? "tx" : "rx",
               busy_count[port][direction], window / 4, stall_count[port][direction]);
      if (share < lowest)
        lowest = share;
    end
  end
  commands = window_ncq_issued + window_flushes_done;
  interval = commands == 0 ? window : (window + commands - 1) / commands;
  $display("workload: %0d NCQ commands issued and %0d flushes completed in %0d clk_core cycles, one every %0.2f",
           window_ncq_issued, window_flushes_done, window, real'(window) / (commands == 0 ? 1 : commands));
  $display("FIGURE fis_stall_cycles %0d", stalls);
  $display("FIGURE fis_busy_pct %0d", lowest);
  $display("FIGURE command_interval_cycles %0d", interval);
  if (stalls > 0)
    fail($sformatf("%0d FIS stall cycles in the workload window, bound 0", stalls));
  if (interval > 16)
    fail($sformatf("command interval %0d clk_core cycles, bound 16", interval));
  wait_done("workload drain", 60000);
endtask

// RUN
initial begin
  bit known;
  error_count = 0;
  phase_known = 0;
  upcoming_edge = 0;
  edge_count = 0;
  div_sync = 0;
  rst_core_n = 0;
  rst_host_n = 0;
  rst_sata_n = 0;
  scan_en = 0;
  scan_mode = 0;
  scan_in = 0;
  db_data = 0;
  db_last = 0;
  db_valid = 0;
  msix_ready = 0;
  db_gap_pct = 10;
  db_in_packet = 0;
  db_first_beat = 0;
  db_accept_edge = 0;
  msix_gap_pct = 30;
  msix_lenient = 0;
  msix_count = 0;
  msix_was_waiting = 0;
  msix_held_vector = 0;
  err_expected = 0;
  err_seen = 0;
  core_reset_edges = 0;
  core_release_edge = 0;
  first_access_watch = 0;
  phase_check = 0;
  axi_outputs_before = 0;
  fis_outputs_before = 0;
  latency_slot_address = 0;
  latency_arvalid_edge = 0;
  latency_accept_edge = 0;
  measure_window = 0;
  window_start_edge = 0;
  window_end_edge = 0;
  window_ncq_issued = 0;
  window_flushes_done = 0;
  disk_phase_delay = 24;
  disk_response_delay = 12;
  disk_ready_gap_pct = 0;
  disk_auto_activate_pct = 50;
  check_first_fis = 1;
  for (int port = 0; port < 8; port++) begin
    disk_signature_delay[port] = 0;
    disk_hold_count[port] = 0;
    disk_answer_delay[port] = 0;
    disk_activate_delay[port] = 0;
    disk_hold_done[port] = 0;
    disk_stray_setup[port] = 0;
    disk_park_low[port] = 0;
    disk_park_high[port] = 0;
    disk_fail_lba[port] = 0;
    disk_fail_kind[port] = 0;
    disk_fail_d2h[port] = 0;
    disk_error_at[port] = 0;
    sweep_read[port] = -1;
    disk_flush_error[port] = 0;
    flush_ok_index[port] = 0;
    flush_failed_index[port] = 0;
    flush_failed_status[port] = 0;
    stall_count[port][0] = 0;
    stall_count[port][1] = 0;
    busy_count[port][0] = 0;
    busy_count[port][1] = 0;
    signature_seen[port] = 0;
    port_halted[port] = 0;
    port_open[port] = 0;
    port_pending[port] = 0;
    port_drop_until[port] = 0;
    flush_issued[port] = 0;
    flush_wait_edge[port] = 0;
    next_disk_lba[port] = 64'h1000 + 64'h100000 * port;
  end
  for (int q = 0; q <= NUM_QUEUES; q++) begin
    sq_created[q] = 0;
    sq_base[q] = 0;
    sq_size[q] = 1;
    sq_cq[q] = 0;
    sq_tail[q] = 0;
    sq_tail_accepted[q] = 0;
    sq_head_seen[q] = 0;
    sq_pending[q] = 0;
    sq_next_cid[q] = 16'h100 * q;
    sq_may_drop[q] = 0;
    sq_deleted_edge[q] = 0;
    sq_deleted_base[q] = 0;
    sq_deleted_size[q] = 0;
    cq_created[q] = 0;
    cq_base[q] = 0;
    cq_size[q] = 1;
    cq_ien[q] = 0;
    cq_vector[q] = 0;
    cq_tail[q] = 0;
    cq_phase[q] = 1;
    cq_aw_tail[q] = 0;
    cq_head[q] = 0;
    cq_head_accepted[q] = 0;
    cq_hold_head[q] = 0;
    cq_entries[q] = 0;
  end
  for (int nsid = 0; nsid <= 8; nsid++) begin
    ns_attached[nsid] = 0;
    ns_port[nsid] = 0;
    ns_big[nsid] = 0;
  end
  mdts = 0;
  retired_after_edge = 0;
  command_count = 0;
  open_commands = 0;
  next_page = 64'h8000_0012_3400_0000;
  next_queue_page = 64'h0000_0040_0000_0000;
  next_list_page = 64'h0000_7F00_0000_0000;

  verbose = $test$plusargs("verbose");
  test_name = "smoke";
  void'($value$plusargs("test=%s", test_name));
  $display("test %s, clk_core period %0.3f ns", test_name, period_ns);

  // The tags run starts the sata domain ahead of the other two.
  power_on_reset(test_name == "tags");
  known = 1;
  case (test_name)
    "smoke":      test_smoke();
    "prp":        test_prp();
    "queues":     test_queues();
    "tags":       test_tags();
    "errors":     test_errors();
    "reset_core": test_reset_core();
    "reset_host": test_reset_host();
    "reset_sata": test_reset_sata();
    "bursts":     test_bursts();
    "latency":    test_latency();
    "idle":       test_idle();
    "workload":   test_workload();
    default: begin
      known = 0;
      fail($sformatf("unknown test %s", test_name));
    end
  endcase
  if (known)
    final_checks();
  finish_run();
end

task automatic final_checks();
  wait_done("end of run", 100000);
  wait_disks_quiet(100000);
  delete_every_sq();
  wait_cycles(64);
  if (msix_expected.size() != 0)
    fail($sformatf("%0d MSI-X requests missing", msix_expected.size()));
  if (err_fatal && err_expected == 0)
    fail("err_fatal high at the end");
  if (!u_host_memory.is_quiet())
    fail("AXI transactions or W beats still open at the end");
  for (int port = 0; port < 8; port++)
    if (!g_disk_quiet(port))
      fail($sformatf("disk %0d still has work at the end", port));
endtask

// Every SQ still created is deleted, and the packet of unknown type behind each
// delete must be taken within END_DELETE_CYCLES. No command is left, so only a
// count of the SQ's commands that never fell back to zero can hold db_ready low.
task automatic delete_every_sq();
  for (int q = 1; q <= NUM_QUEUES; q++) begin
    int waited;
    if (!sq_created[q])
      continue;
    db_delete_sq(q);
    push_beat({4'h0, 60'h0}, 1);
    waited = 0;
    while ((db_queue.size() > 0 || db_valid) && waited < END_DELETE_CYCLES) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= END_DELETE_CYCLES) begin
      fail($sformatf("end of run: packet after the delete of SQ %0d not taken within %0d cycles", q,
                     END_DELETE_CYCLES));
      return;
    end
  end
endtask

// Commands dropped by a core reset still run to their end at the disk, untracked.
task automatic wait_disks_quiet(int limit);
  int waited;
  waited = 0;
  while (!all_disks_quiet() && waited < limit) begin
    @(posedge clk_core);
    waited++;
  end
endtask

function automatic bit all_disks_quiet();
  for (int port = 0; port < 8; port++)
    if (!g_disk_quiet(port))
      return 0;
  return 1;
endfunction

function automatic int g_disk_outstanding(int port);
  case (port)
    0: return g_port[0].u_disk.outstanding_count();
    1: return g_port[1].u_disk.outstanding_count();
    2: return g_port[2].u_disk.outstanding_count();
    3: return g_port[3].u_disk.outstanding_count();
    4: return g_port[4].u_disk.outstanding_count();
    5: return g_port[5].u_disk.outstanding_count();
    6: return g_port[6].u_disk.outstanding_count();
    default: return g_port[7].u_disk.outstanding_count();
  endcase
endfunction

function automatic int g_disk_acknowledged(int port);
  case (port)
    0: return g_port[0].u_disk.acknowledged_count();
    1: return g_port[1].u_disk.acknowledged_count();
    2: return g_port[2].u_disk.acknowledged_count();
    3: return g_port[3].u_disk.acknowledged_count();
    4: return g_port[4].u_disk.acknowledged_count();
    5: return g_port[5].u_disk.acknowledged_count();
    6: return g_port[6].u_disk.acknowledged_count();
    default: return g_port[7].u_disk.acknowledged_count();
  endcase
endfunction

function automatic int g_disk_done_count(int port);
  case (port)
    0: return g_port[0].u_disk.done_count();
    1: return g_port[1].u_disk.done_count();
    2: return g_port[2].u_disk.done_count();
    3: return g_port[3].u_disk.done_count();
    4: return g_port[4].u_disk.done_count();
    5: return g_port[5].u_disk.done_count();
    6: return g_port[6].u_disk.done_count();
    default: return g_port[7].u_disk.done_count();
  endcase
endfunction

function automatic bit g_disk_quiet(int port);
  case (port)
    0: return g_port[0].u_disk.is_quiet();
    1: return g_port[1].u_disk.is_quiet();
    2: return g_port[2].u_disk.is_quiet();
    3: return g_port[3].u_disk.is_quiet();
    4: return g_port[4].u_disk.is_quiet();
    5: return g_port[5].u_disk.is_quiet();
    6: return g_port[6].u_disk.is_quiet();
    default: return g_port[7].u_disk.is_quiet();
  endcase
endfunction

task automatic finish_run();
  $display("%0d commands, %0d MSI-X, %0d clk_core cycles, %0d errors", command_count, msix_count, edge_count,
           error_count);
  if (error_count == 0)
    $display("BENCH PASS");
  else
    $display("BENCH FAIL");
  $finish;
endtask

// WATCHDOG
initial begin
  longint limit;
  #1;
  case (test_name)
    "prp", "queues", "errors", "workload": limit = 300000;
    "latency", "idle": limit = 40000;
    default: limit = 150000;
  endcase
  void'($value$plusargs("watchdog_cycles=%d", limit));
  #(period_ns * limit);
  fail($sformatf("watchdog: run not finished after %0d clk_core cycles", limit));
  finish_run();
end

endmodule
