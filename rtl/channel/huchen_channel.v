// Huchen-GE channel partition
module huchen_channel #(
    parameter ROW_SLOTS = 1
) (
    input  wire         clk_core,
    input  wire         clk_ch,
    input  wire         rst_core_n,
    input  wire         rst_ch_n,
    input  wire         scan_clk,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [1:0]   scan_in,
    output wire [1:0]   scan_out,
    input  wire         in_req_valid,
    input  wire         in_req_end,
    input  wire [42:0]  in_req_data,
    output wire         in_req_credit,
    output wire         out_elem_valid,
    output wire         out_elem_abort,
    output wire [72:0]  out_elem_data,
    input  wire         out_elem_credit,
    input  wire [4:0]   ctrl_age_limit,
    output wire         status_ready,
    output wire         ch_req_valid,
    input  wire         ch_req_ready,
    output wire [47:0]  ch_req_data,
    input  wire [31:0]  ch_bank_ready,
    input  wire         ch_rd_valid,
    input  wire [255:0] ch_rd_data
);

    localparam BUCKETS = 32 * ROW_SLOTS;
    localparam LEADS = 2;

    wire                 core_clk;
    wire                 channel_clk;
    wire                 core_rst_n;
    wire                 channel_rst_n;

    wire [1:0]           core_state;
    wire [1:0]           channel_state;
    wire                 core_run;
    wire                 core_stopping;
    wire                 core_clear;
    wire                 abort_start;
    wire                 channel_run;
    wire                 channel_live;
    wire                 core_zero;
    wire                 channel_zero;
    wire                 release_zero;
    wire                 handoff_zero;
    wire                 read_pointer_zero;
    wire                 write_pointer_zero;
    wire                 channel_clear;
    wire                 channel_quiet;

    wire                 head_valid;
    wire                 head_end;
    wire [42:0]          head_data;
    wire                 queue_pop;
    wire                 sink_end;
    wire                 abort_active;
    wire                 marker_request;
    wire                 marker_sent;
    wire                 partition_ready;

    wire                 staging_write;
    wire [6:0]           staging_write_address;
    wire [63:0]          staging_write_data;
    wire                 staging_read;
    wire [6:0]           staging_read_address;
    wire [63:0]          staging_read_data;

    wire                 batch_close;
    wire [6:0]           batch_start;
    wire [4:0]           batch_size;
    wire [5*BUCKETS-1:0] batch_counts;
    wire [15*LEADS-1:0]  batch_leads;
    wire                 scatter_free;
    wire                 scatter_can_start;

    wire                 store_write;
    wire [6:0]           store_write_address;
    wire [63:0]          store_write_data;
    wire                 store_read;
    wire [6:0]           store_read_address;
    wire [63:0]          store_read_data;

    wire                 descriptor_write;
    wire [2:0]           descriptor_part;
    wire [BUCKETS-1:0]   descriptor_waiting;
    wire [4*BUCKETS-1:0] descriptor_start;
    wire                 handoff;
    wire [2:0]           handoff_part;
    wire [7:0]           handoff_toggle;
    wire [7:0]           release_toggle;
    wire [7:0]           part_free;
    wire [8*BUCKETS-1:0] part_waiting;
    wire [32*BUCKETS-1:0] part_start;

    wire [31:0]          bank_ready;
    wire                 close_accept;
    wire [4:0]           close_bank;
    wire                 next_valid;
    wire                 next_fresh;
    wire                 fresh_waiting;
    wire [6:0]           next_address;
    wire                 next_taken;
    wire [7:0]           parts_held;
    wire                 slot_free;
    wire                 issue;
    wire [47:0]          request;
    wire                 pending_push;
    wire [57:0]          pending_entry;
    wire                 drain_idle;
    wire                 ports_idle;

    wire                 pending_full;
    wire                 pending_empty;
    wire                 pending_pop;
    wire                 pending_head_valid;
    wire [57:0]          pending_head;
    wire                 read_valid;
    wire [255:0]         read_data;
    wire [2:0]           write_count;
    wire [364:0]         write_elements;

    wire                 element_move;
    wire [72:0]          element_moved;
    wire                 fifo_full;
    wire                 fifo_empty;
    wire                 fifo_read;
    wire [72:0]          fifo_element;

    // clock roots
    clock_mux u_core_clock (
        .func_clk  (clk_core),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (core_clk)
    );

    clock_mux u_channel_clock (
        .func_clk  (clk_ch),
        .scan_clk  (scan_clk),
        .test_mode (test_mode),
        .clk_out   (channel_clk)
    );

    // reset synchronizers
    reset_sync u_core_reset (
        .clk       (core_clk),
        .rst_in_n  (rst_core_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_n)
    );

    reset_sync u_channel_reset (
        .clk       (channel_clk),
        .rst_in_n  (rst_ch_n),
        .test_mode (test_mode),
        .rst_out_n (channel_rst_n)
    );

    // chains are stitched after placement
    assign scan_out = 2'b00;

    // crossing handshake
    chan_crossing_core u_crossing_core (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .channel_state (channel_state),
        .crossing_zero (core_zero),
        .core_state    (core_state),
        .run           (core_run),
        .stopping      (core_stopping),
        .clear         (core_clear),
        .abort_start   (abort_start)
    );

    chan_crossing_channel u_crossing_channel (
        .clk           (channel_clk),
        .rst_n         (channel_rst_n),
        .core_state    (core_state),
        .crossing_zero (channel_zero),
        .quiet         (channel_quiet),
        .channel_state (channel_state),
        .run           (channel_run),
        .live          (channel_live),
        .clear         (channel_clear)
    );

    assign channel_quiet = drain_idle & ~next_valid & ports_idle & pending_empty;
    assign core_zero = release_zero & write_pointer_zero;
    assign channel_zero = handoff_zero & read_pointer_zero;

    // core-side batch path
    chan_request_queue u_request_queue (
        .clk           (core_clk),
        .rst_n         (core_rst_n),
        .rst_async_n   (rst_core_n),
        .in_req_valid  (in_req_valid),
        .in_req_end    (in_req_end),
        .in_req_data   (in_req_data),
        .in_req_credit (in_req_credit),
        .head_valid    (head_valid),
        .head_end      (head_end),
        .head_data     (head_data),
        .pop           (queue_pop)
    );

    chan_abort u_abort (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .run            (core_run),
        .stopping       (core_stopping),
        .abort_start    (abort_start),
        .end_popped     (sink_end),
        .marker_sent    (marker_sent),
        .active         (abort_active),
        .marker_request (marker_request),
        .ready          (partition_ready)
    );

    chan_fill #(
        .ROW_SLOTS (ROW_SLOTS),
        .LEADS     (LEADS)
    ) u_fill (
        .clk               (core_clk),
        .rst_n             (core_rst_n),
        .enable            (partition_ready),
        .flush             (abort_active),
        .sink              (abort_active),
        .ctrl_age_limit    (ctrl_age_limit),
        .head_valid        (head_valid),
        .head_end          (head_end),
        .head_data         (head_data),
        .pop               (queue_pop),
        .taken             (),
        .sink_end          (sink_end),
        .staging_write     (staging_write),
        .staging_address   (staging_write_address),
        .staging_data      (staging_write_data),
        .staging_read      (staging_read),
        .scatter_free      (scatter_free),
        .scatter_can_start (scatter_can_start),
        .close             (batch_close),
        .close_start       (batch_start),
        .close_size        (batch_size),
        .close_counts      (batch_counts),
        .close_leads       (batch_leads)
    );

    chan_staging u_staging (
        .clk           (core_clk),
        .write         (staging_write),
        .write_address (staging_write_address),
        .write_data    (staging_write_data),
        .read          (staging_read),
        .read_address  (staging_read_address),
        .read_data     (staging_read_data)
    );

    chan_scatter #(
        .ROW_SLOTS (ROW_SLOTS),
        .LEADS     (LEADS)
    ) u_scatter (
        .clk              (core_clk),
        .rst_n            (core_rst_n),
        .flush            (abort_active),
        .accept           (batch_close),
        .accept_start     (batch_start),
        .accept_size      (batch_size),
        .accept_counts    (batch_counts),
        .accept_leads     (batch_leads),
        .part_free        (part_free),
        .free             (scatter_free),
        .can_start        (scatter_can_start),
        .staging_read     (staging_read),
        .staging_address  (staging_read_address),
        .staging_data     (staging_read_data),
        .store_write      (store_write),
        .store_address    (store_write_address),
        .store_data       (store_write_data),
        .descriptor_write   (descriptor_write),
        .descriptor_part    (descriptor_part),
        .descriptor_waiting (descriptor_waiting),
        .descriptor_start   (descriptor_start),
        .handoff            (handoff),
        .handoff_part       (handoff_part)
    );

    chan_handoff #(
        .ROW_SLOTS (ROW_SLOTS)
    ) u_handoff (
        .clk              (core_clk),
        .test_mode        (test_mode),
        .run              (core_run),
        .clear            (core_clear),
        .descriptor_write   (descriptor_write),
        .descriptor_part    (descriptor_part),
        .descriptor_waiting (descriptor_waiting),
        .descriptor_start   (descriptor_start),
        .handoff            (handoff),
        .handoff_part       (handoff_part),
        .release_toggle     (release_toggle),
        .handoff_toggle     (handoff_toggle),
        .part_free          (part_free),
        .release_zero       (release_zero),
        .waiting            (part_waiting),
        .start              (part_start)
    );

    chan_bucket_store u_bucket_store (
        .write_clk     (core_clk),
        .write         (store_write),
        .write_address (store_write_address),
        .write_data    (store_write_data),
        .read_clk      (channel_clk),
        .read          (store_read),
        .read_address  (store_read_address),
        .read_data     (store_read_data)
    );

    // channel-side drain path
    chan_bucket_choice #(
        .ROW_SLOTS (ROW_SLOTS)
    ) u_bucket_choice (
        .clk            (channel_clk),
        .rst_n          (channel_rst_n),
        .run            (channel_live),
        .clear          (channel_clear),
        .handoff_toggle (handoff_toggle),
        .waiting        (part_waiting),
        .start          (part_start),
        .release_toggle (release_toggle),
        .handoff_zero   (handoff_zero),
        .bank_ready     (bank_ready),
        .close_accept   (close_accept),
        .close_bank     (close_bank),
        .parts_held     (parts_held),
        .next_taken     (next_taken),
        .next_valid     (next_valid),
        .next_fresh     (next_fresh),
        .next_address   (next_address),
        .fresh_waiting  (fresh_waiting)
    );

    chan_drain u_drain (
        .clk           (channel_clk),
        .rst_n         (channel_rst_n),
        .run           (channel_live),
        .clear         (channel_clear),
        .next_valid    (next_valid),
        .next_fresh    (next_fresh),
        .next_address  (next_address),
        .fresh_waiting (fresh_waiting),
        .next_taken    (next_taken),
        .parts_held    (parts_held),
        .store_read    (store_read),
        .store_address (store_read_address),
        .store_data    (store_read_data),
        .slot_free     (slot_free),
        .pending_full  (pending_full),
        .credit_return (element_move),
        .issue         (issue),
        .request       (request),
        .push          (pending_push),
        .pending_entry (pending_entry),
        .idle          (drain_idle)
    );

    chan_channel_ports u_channel_ports (
        .clk           (channel_clk),
        .rst_n         (channel_rst_n),
        .rst_async_n   (rst_ch_n),
        .ch_req_valid  (ch_req_valid),
        .ch_req_ready  (ch_req_ready),
        .ch_req_data   (ch_req_data),
        .ch_bank_ready (ch_bank_ready),
        .ch_rd_valid   (ch_rd_valid),
        .ch_rd_data    (ch_rd_data),
        .issue         (issue),
        .request       (request),
        .slot_free     (slot_free),
        .close_accept  (close_accept),
        .close_bank    (close_bank),
        .bank_ready    (bank_ready),
        .read_valid    (read_valid),
        .read_data     (read_data),
        .idle          (ports_idle)
    );

    // channel-side return path
    chan_pending_fifo u_pending_fifo (
        .clk        (channel_clk),
        .rst_n      (channel_rst_n),
        .push       (pending_push),
        .push_entry (pending_entry),
        .pop        (pending_pop),
        .full       (pending_full),
        .empty      (pending_empty),
        .head_valid (pending_head_valid),
        .head_entry (pending_head)
    );

    chan_return u_return (
        .read_valid     (read_valid),
        .read_data      (read_data),
        .discard        (~channel_live),
        .head_valid     (pending_head_valid),
        .head_entry     (pending_head),
        .pop            (pending_pop),
        .write_count    (write_count),
        .write_elements (write_elements)
    );

    chan_element_buffer u_element_buffer (
        .clk            (channel_clk),
        .rst_n          (channel_rst_n),
        .clear          (channel_clear),
        .test_mode      (test_mode),
        .run            (channel_run),
        .write_count    (write_count),
        .write_elements (write_elements),
        .fifo_full      (fifo_full),
        .move           (element_move),
        .move_element   (element_moved)
    );

    // element crossing to the core clock
    chan_element_fifo u_element_fifo (
        .write_clk          (channel_clk),
        .write_clear        (channel_clear),
        .write              (element_move),
        .write_element      (element_moved),
        .full               (fifo_full),
        .read_pointer_zero  (read_pointer_zero),
        .read_clk           (core_clk),
        .read_clear         (core_clear),
        .read               (fifo_read),
        .read_element       (fifo_element),
        .empty              (fifo_empty),
        .write_pointer_zero (write_pointer_zero)
    );

    chan_element_output u_element_output (
        .clk             (core_clk),
        .rst_n           (core_rst_n),
        .rst_async_n     (rst_core_n),
        .enable          (partition_ready),
        .ready           (partition_ready),
        .fifo_empty      (fifo_empty),
        .fifo_element    (fifo_element),
        .fifo_read       (fifo_read),
        .marker_request  (marker_request),
        .marker_sent     (marker_sent),
        .out_elem_credit (out_elem_credit),
        .out_elem_valid  (out_elem_valid),
        .out_elem_abort  (out_elem_abort),
        .out_elem_data   (out_elem_data),
        .status_ready    (status_ready)
    );

endmodule
