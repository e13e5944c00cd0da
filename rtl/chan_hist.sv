// Level histogram of one channel in two banks, and the band it sets.
module chan_hist (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         word_valid,
  input  logic [191:0] word_data,
  input  logic [23:0]  cfg_window,
  input  logic [15:0]  cfg_min_count,
  input  logic [11:0]  cfg_floor,
  input  logic [11:0]  cfg_init_mid,
  output logic         band_load,
  output logic [11:0]  band_upper,
  output logic [11:0]  band_lower,
  output logic [11:0]  top_level,
  output logic [11:0]  base_level,
  output logic [11:0]  upper_in_force,
  output logic [11:0]  lower_in_force,
  output logic         result_seen,
  output logic         last_no_result
);

  // WINDOW
  logic        boundary;
  logic        running;
  logic        bank;
  logic [3:0]  lane;
  logic [13:0] default_min_count;

  chan_window u_window (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .cfg_window        (cfg_window),
    .boundary          (boundary),
    .running           (running),
    .bank              (bank),
    .lane              (lane),
    .default_min_count (default_min_count)
  );

  assign band_load = boundary;

  // UPDATE
  logic        update_read_enable;
  logic        update_read_bank;
  logic [6:0]  update_read_address;
  logic        update_write_enable;
  logic        update_write_bank;
  logic [6:0]  update_write_address;
  logic        update_write_half;
  logic [31:0] update_count;
  logic [63:0] bank0_read_data;
  logic [63:0] bank1_read_data;

  chan_update u_update (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .word_valid    (word_valid),
    .word_data     (word_data),
    .running       (running),
    .bank          (bank),
    .lane          (lane),
    .read_enable   (update_read_enable),
    .read_bank     (update_read_bank),
    .read_address  (update_read_address),
    .read_data0    (bank0_read_data),
    .read_data1    (bank1_read_data),
    .write_enable  (update_write_enable),
    .write_bank    (update_write_bank),
    .write_address (update_write_address),
    .write_half    (update_write_half),
    .write_count   (update_count)
  );

  // SEARCH
  logic       search_read_enable;
  logic       search_bank;
  logic [6:0] search_read_address;
  logic [1:0] clear;
  logic [6:0] clear_address;
  logic       search_busy;
  logic       search_done;
  logic       search_result;
  logic [7:0] top_bin;
  logic [7:0] base_bin;
  logic [8:0] top_width;
  logic [8:0] base_width;

  chan_search u_search (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .boundary          (boundary),
    .bank              (bank),
    .default_min_count (default_min_count),
    .cfg_min_count     (cfg_min_count),
    .read_enable       (search_read_enable),
    .search_bank       (search_bank),
    .read_address      (search_read_address),
    .read_data0        (bank0_read_data),
    .read_data1        (bank1_read_data),
    .clear             (clear),
    .clear_address     (clear_address),
    .busy              (search_busy),
    .done              (search_done),
    .result            (search_result),
    .top_bin           (top_bin),
    .base_bin          (base_bin),
    .top_width         (top_width),
    .base_width        (base_width)
  );

  // BAND
  chan_band u_band (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .boundary       (boundary),
    .done           (search_done),
    .result         (search_result),
    .top_bin        (top_bin),
    .base_bin       (base_bin),
    .top_width      (top_width),
    .base_width     (base_width),
    .cfg_floor      (cfg_floor),
    .cfg_init_mid   (cfg_init_mid),
    .band_upper     (band_upper),
    .band_lower     (band_lower),
    .top_level      (top_level),
    .base_level     (base_level),
    .upper_in_force (upper_in_force),
    .lower_in_force (lower_in_force),
    .result_seen    (result_seen),
    .last_no_result (last_no_result)
  );

  // BANK PORTS
  logic        bank0_search_read;
  logic        bank1_search_read;
  logic        bank0_read_enable;
  logic        bank1_read_enable;
  logic [6:0]  bank0_read_address;
  logic [6:0]  bank1_read_address;
  logic        bank0_write_enable;
  logic        bank1_write_enable;
  logic [6:0]  bank0_write_address;
  logic [6:0]  bank1_write_address;
  logic [31:0] bank0_count;
  logic [31:0] bank1_count;
  logic [63:0] bank0_write_mask;
  logic [63:0] bank1_write_mask;

  assign bank0_search_read = search_read_enable & ~search_bank;
  assign bank1_search_read = search_read_enable & search_bank;
  assign bank0_read_enable = (update_read_enable & ~update_read_bank) | bank0_search_read;
  assign bank1_read_enable = (update_read_enable & update_read_bank) | bank1_search_read;
  assign bank0_read_address = bank0_search_read ? search_read_address : update_read_address;
  assign bank1_read_address = bank1_search_read ? search_read_address : update_read_address;

  // A clear writes zero to the whole word, an update one half of it. The
  // clear flags are set during reset, so the reset masks their write enable.
  assign bank0_write_enable = (update_write_enable & ~update_write_bank) | (clear[0] & ~rst);
  assign bank1_write_enable = (update_write_enable & update_write_bank) | (clear[1] & ~rst);
  assign bank0_write_address = clear[0] ? clear_address : update_write_address;
  assign bank1_write_address = clear[1] ? clear_address : update_write_address;
  assign bank0_count = update_count & {32{~clear[0]}};
  assign bank1_count = update_count & {32{~clear[1]}};
  assign bank0_write_mask = {{32{update_write_half | clear[0]}}, {32{~update_write_half | clear[0]}}};
  assign bank1_write_mask = {{32{update_write_half | clear[1]}}, {32{~update_write_half | clear[1]}}};

  ram_hist u_bank0 (
    .clk      (clk),
    .rd_en    (bank0_read_enable),
    .rd_addr  (bank0_read_address),
    .rd_data  (bank0_read_data),
    .wr_en    (bank0_write_enable),
    .wr_addr  (bank0_write_address),
    .wr_data  ({bank0_count, bank0_count}),
    .wr_mask  (bank0_write_mask)
  );

  ram_hist u_bank1 (
    .clk      (clk),
    .rd_en    (bank1_read_enable),
    .rd_addr  (bank1_read_address),
    .rd_data  (bank1_read_data),
    .wr_en    (bank1_write_enable),
    .wr_addr  (bank1_write_address),
    .wr_data  ({bank1_count, bank1_count}),
    .wr_mask  (bank1_write_mask)
  );

  // ASSERTIONS
  // A bank under search takes no update, and no port serves two users at once.
  // Gate simulation starts from random state, so the checks wait for the first reset
  logic [15:0] checks_armed_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed_q <= 16'hA5C3;
    end
  end

  always @(posedge clk) begin
    if (!rst && checks_armed_q == 16'hA5C3) begin
      assert (!(search_busy && update_write_enable && (update_write_bank == search_bank)));
      assert (!(search_busy && update_read_enable && (update_read_bank == search_bank)));
      assert (!(update_write_enable && clear[update_write_bank]));
    end
  end

endmodule
