// Reference model of the track finder, its counters and its register file
package gadwall_model;

  localparam int BINS = 32;
  localparam int LAYERS = 6;
  localparam int MAX_ROWS = 16;
  localparam int SLOTS = 8;
  localparam int FRAMING_WINDOW = 20;

  // Register map
  localparam bit [7:0] ADDRESS_LAYER0 = 8'h00;
  localparam bit [7:0] ADDRESS_SCAN = 8'h18;
  localparam bit [7:0] ADDRESS_CONTROL = 8'h1C;
  localparam bit [7:0] ADDRESS_STATUS = 8'h20;
  localparam bit [7:0] ADDRESS_REGIONS = 8'h24;
  localparam bit [7:0] ADDRESS_CANDIDATES = 8'h28;
  localparam bit [7:0] ADDRESS_OVERFLOWS = 8'h2C;
  localparam bit [7:0] ADDRESS_DROPPED = 8'h30;
  localparam bit [7:0] ADDRESS_FRAMING = 8'h34;
  localparam bit [7:0] ADDRESS_ID = 8'h38;
  localparam bit [1:0] OKAY = 2'b00;
  localparam bit [1:0] SLVERR = 2'b10;

  // Identification register. Kit and grade come from the level's defines, which must be given. The
  // release is this model's own and never the define that the RTL reads, so that a design file left
  // at another release fails.
  localparam bit [15:0] ID_BLOCK_CODE = 16'h4854;
  localparam int ID_KIT = `GADWALL_ID_KIT;
  localparam int ID_GRADE = `GADWALL_ID_GRADE;
  localparam bit [3:0] ID_RELEASE_MAJOR = 4'd2;
  localparam bit [3:0] ID_RELEASE_MINOR = 4'd0;
  localparam bit [31:0] ID_VALUE = {ID_BLOCK_CODE, 4'(ID_KIT), 4'(ID_GRADE), ID_RELEASE_MAJOR, ID_RELEASE_MINOR};

  // Counter indices, in register order from REGIONS
  localparam int COUNT_REGIONS = 0;
  localparam int COUNT_CANDIDATES = 1;
  localparam int COUNT_OVERFLOWS = 2;
  localparam int COUNT_DROPPED = 3;
  localparam int COUNT_FRAMING = 4;
  localparam int COUNTERS = 5;

  typedef struct packed {
    bit [LAYERS-1:0][13:0] base;
    bit [LAYERS-1:0][13:0] step;
    bit [2:0] shift;
    bit [2:0] threshold;
    bit enable;
  } configuration_t;

  typedef struct packed {
    bit valid;
    bit [2:0] layer;
    bit [11:0] strip;
  } hit_t;

  typedef bit [LAYERS-1:0] mask_t;

  function automatic hit_t make_hit(int layer, int strip);
    hit_t hit;
    hit.valid = 1'b1;
    hit.layer = 3'(layer);
    hit.strip = 12'(strip);
    return hit;
  endfunction

  function automatic int signed_field(bit [13:0] value);
    return int'($signed(value));
  endfunction

  // Intercept bin of a hit in one row, or -1 when it falls outside the row
  function automatic int bin_of(configuration_t setting, int layer, int strip, int row);
    int value;
    value = strip - signed_field(setting.base[layer]) - row * signed_field(setting.step[layer]);
    value = value >>> setting.shift;
    if (value < 0 || value >= BINS) return -1;
    return value;
  endfunction

  function automatic bit [31:0] candidate_word(int row, int bin, mask_t mask, bit [5:0] tag, bit overflow, bit last);
    bit [2:0] count;
    count = 3'($countones(mask));
    return {6'b0, last, overflow, tag, count, mask, 5'(bin), 4'(row)};
  endfunction

  // One region's accumulator and its peaks
  class gadwall_region;
    int rows;
    mask_t grid [MAX_ROWS][BINS];

    function new(int rows);
      this.rows = rows;
      clear();
    endfunction

    function void clear();
      for (int row = 0; row < MAX_ROWS; row++)
        for (int bin = 0; bin < BINS; bin++)
          grid[row][bin] = '0;
    endfunction

    function void add_hit(configuration_t setting, hit_t hit);
      int bin;
      if (!hit.valid || hit.layer >= LAYERS) return;
      for (int row = 0; row < rows; row++) begin
        bin = bin_of(setting, int'(hit.layer), int'(hit.strip), row);
        if (bin >= 0) grid[row][bin][hit.layer] = 1'b1;
      end
    endfunction

    function int count_at(int row, int bin);
      if (row < 0 || row >= rows || bin < 0 || bin >= BINS) return 0;
      return $countones(grid[row][bin]);
    endfunction

    // Bins scanned before (row, bin) in raster order must be strictly lower, the rest at most equal.
    function bit is_peak(int row, int bin, int threshold);
      int count;
      int floor;
      count = count_at(row, bin);
      floor = (threshold > 1) ? threshold : 1;
      if (count < floor) return 0;
      if (count <= count_at(row - 1, bin - 1)) return 0;
      if (count <= count_at(row - 1, bin)) return 0;
      if (count <= count_at(row - 1, bin + 1)) return 0;
      if (count <= count_at(row, bin - 1)) return 0;
      if (count < count_at(row, bin + 1)) return 0;
      if (count < count_at(row + 1, bin - 1)) return 0;
      if (count < count_at(row + 1, bin)) return 0;
      if (count < count_at(row + 1, bin + 1)) return 0;
      return 1;
    endfunction

    // Candidate words in output order; returns the number of peaks found
    function int candidates(int threshold, bit [5:0] tag, ref bit [31:0] words[$]);
      int peak_rows[$];
      int peak_bins[$];
      int sent;
      bit overflow;
      words.delete();
      for (int row = 0; row < rows; row++)
        for (int bin = 0; bin < BINS; bin++)
          if (is_peak(row, bin, threshold)) begin
            peak_rows.push_back(row);
            peak_bins.push_back(bin);
          end
      overflow = peak_rows.size() > SLOTS;
      sent = overflow ? SLOTS : peak_rows.size();
      for (int index = 0; index < sent; index++)
        words.push_back(candidate_word(peak_rows[index], peak_bins[index], grid[peak_rows[index]][peak_bins[index]],
                                       tag, overflow, index == sent - 1));
      return peak_rows.size();
    endfunction
  endclass

  // Candidates of a whole region under one configuration
  function automatic int region_candidates(configuration_t setting, int rows, hit_t hits[$], bit [5:0] tag,
                                           ref bit [31:0] words[$]);
    gadwall_region region;
    region = new(rows);
    foreach (hits[index]) region.add_hit(setting, hits[index]);
    return region.candidates(int'(setting.threshold), tag, words);
  endfunction

  // Input register of the core: framing window, boundary discard, invalid layers and counting.
  // The caller gives one call per clk cycle with the values at the ports in that cycle.
  class gadwall_input;
    typedef enum {IDLE, DISCARD, ACTIVE} mode_t;

    mode_t mode;
    int window;
    hit_t hits[$];
    int unsigned regions;
    int unsigned dropped;
    int unsigned framing;

    function new();
      reset();
    endfunction

    // Core reset, or the core not yet ready, or enable low
    function void reset();
      mode = IDLE;
      window = 0;
      hits.delete();
      regions = 0;
      dropped = 0;
      framing = 0;
    endfunction

    function void disable_input();
      mode = IDLE;
      window = 0;
      hits.delete();
    endfunction

    // Ready with enable high after a reset or a rising enable: the next hit_eor is a boundary
    function void start_at_boundary();
      mode = DISCARD;
      window = 0;
      hits.delete();
    endfunction

    // Returns 1 when an accepted hit_eor closes a region; its hits are in closed.
    // new_dropped and new_framing give this cycle's counts.
    function bit cycle(hit_t lane0, hit_t lane1, bit eor, ref hit_t closed[$], output int new_dropped,
                       output int new_framing);
      new_dropped = 0;
      new_framing = 0;
      if (mode == IDLE) return 0;

      if (window > 0) begin
        window--;
        new_framing = int'(lane0.valid) + int'(lane1.valid) + int'(eor);
        framing += new_framing;
        return 0;
      end

      if (mode == DISCARD) begin
        if (eor) begin
          mode = ACTIVE;
          window = FRAMING_WINDOW;
        end
        return 0;
      end

      if (lane0.valid) begin
        if (lane0.layer < LAYERS) hits.push_back(lane0);
        else new_dropped++;
      end
      if (lane1.valid) begin
        if (lane1.layer < LAYERS) hits.push_back(lane1);
        else new_dropped++;
      end
      dropped += new_dropped;
      if (!eor) return 0;

      regions++;
      closed = hits;
      hits.delete();
      window = FRAMING_WINDOW;
      return 1;
    endfunction
  endclass

  // Staging registers and hold register of the configuration side
  class gadwall_registers;
    bit [31:0] layer_word [LAYERS];
    bit [2:0] shift;
    bit [2:0] threshold;
    bit enable;
    configuration_t hold;

    function new();
      reset();
    endfunction

    function void reset();
      foreach (layer_word[layer]) layer_word[layer] = '0;
      shift = '0;
      threshold = '0;
      enable = 1'b0;
      hold = '0;
    endfunction

    function configuration_t staged();
      configuration_t setting;
      for (int layer = 0; layer < LAYERS; layer++) begin
        setting.base[layer] = layer_word[layer][13:0];
        setting.step[layer] = layer_word[layer][29:16];
      end
      setting.shift = shift;
      setting.threshold = threshold;
      setting.enable = enable;
      return setting;
    endfunction

    static function bit [31:0] merge(bit [31:0] old, bit [31:0] data, bit [3:0] strobe);
      bit [31:0] result;
      result = old;
      for (int lane = 0; lane < 4; lane++)
        if (strobe[lane]) result[8*lane +: 8] = data[8*lane +: 8];
      return result;
    endfunction

    // A write as the slave must answer it. pending is the commit_pending flag at the time.
    function bit [1:0] write(bit [7:0] address, bit [31:0] data, bit [3:0] strobe, bit pending, output bit commit);
      bit [7:0] word;
      word = {address[7:2], 2'b00};
      commit = 1'b0;
      if (word < ADDRESS_SCAN) begin
        layer_word[word[7:2]] = merge(layer_word[word[7:2]], data, strobe) & 32'h3FFF_3FFF;
        return OKAY;
      end
      if (word == ADDRESS_SCAN) begin
        if (strobe[0]) shift = (data[2:0] > 3'd4) ? 3'd4 : data[2:0];
        if (strobe[1]) threshold = data[10:8];
        return OKAY;
      end
      if (word == ADDRESS_CONTROL) begin
        if (!strobe[0]) return OKAY;
        if (data[1] && pending) return SLVERR;
        enable = data[0];
        if (data[1]) begin
          hold = staged();
          commit = 1'b1;
        end
        return OKAY;
      end
      return SLVERR;
    endfunction

    // Reads of the staging registers and ID; STATUS and the counters come from elsewhere
    function bit [1:0] read(bit [7:0] address, output bit [31:0] data);
      bit [7:0] word;
      word = {address[7:2], 2'b00};
      data = '0;
      if (word < ADDRESS_SCAN) begin
        data = layer_word[word[7:2]];
        return OKAY;
      end
      if (word == ADDRESS_SCAN) begin
        data = {21'b0, threshold, 5'b0, shift};
        return OKAY;
      end
      if (word == ADDRESS_CONTROL) begin
        data = {31'b0, enable};
        return OKAY;
      end
      if (word == ADDRESS_ID) begin
        data = ID_VALUE;
        return OKAY;
      end
      return SLVERR;
    endfunction
  endclass

  function automatic bit is_counter(bit [7:0] address);
    bit [7:0] word;
    word = {address[7:2], 2'b00};
    return word >= ADDRESS_REGIONS && word <= ADDRESS_FRAMING;
  endfunction

  function automatic int counter_index(bit [7:0] address);
    return (int'(address[7:2]) - int'(ADDRESS_REGIONS[7:2]));
  endfunction

  function automatic string counter_name(int index);
    case (index)
      COUNT_REGIONS: return "REGIONS";
      COUNT_CANDIDATES: return "CANDIDATES";
      COUNT_OVERFLOWS: return "OVERFLOWS";
      COUNT_DROPPED: return "DROPPED";
      default: return "FRAMING";
    endcase
  endfunction

endpackage
