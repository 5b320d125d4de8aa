package vsb_model;

  typedef struct {
    logic [39:0] address;
    logic [127:0] data;
    int record;
    int beat;
  } write_beat;

  typedef struct {
    int edge_a [3];
    int edge_b [3];
    int edge_c [3];
    int x_min;
    int x_max;
    int y_min;
    int y_max;
    int depth_max;
    int depth_min;
    bit batch_end;
  } primitive_fields;

  // packet formats

  function automatic logic [255:0] primitive_packet(primitive_fields fields);
    logic [255:0] packet;
    packet = '0;
    packet[253] = fields.batch_end;
    for (int e = 0; e < 3; e++) begin
      packet[232 - 64 * e +: 16] = fields.edge_a[e][15:0];
      packet[216 - 64 * e +: 16] = fields.edge_b[e][15:0];
      packet[184 - 64 * e +: 32] = fields.edge_c[e];
    end
    packet[55:50] = fields.x_min[5:0];
    packet[49:44] = fields.x_max[5:0];
    packet[43:38] = fields.y_min[5:0];
    packet[37:32] = fields.y_max[5:0];
    packet[31:16] = fields.depth_max[15:0];
    packet[15:0] = fields.depth_min[15:0];
    return packet;
  endfunction

  function automatic logic [255:0] config_packet(int subtype);
    logic [255:0] packet;
    packet = '0;
    packet[255:254] = 2'd1;
    packet[247:240] = subtype[7:0];
    return packet;
  endfunction

  function automatic logic [255:0] screen_packet(int width, int height);
    logic [255:0] packet;
    packet = config_packet(1);
    packet[6:0] = width[6:0];
    packet[14:8] = height[6:0];
    return packet;
  endfunction

  function automatic logic [255:0] ring_packet(logic [27:0] base, int pages);
    logic [255:0] packet;
    packet = config_packet(2);
    packet[27:0] = base;
    packet[52:32] = pages[20:0];
    return packet;
  endfunction

  function automatic logic [255:0] clear_packet(int value);
    logic [255:0] packet;
    packet = config_packet(3);
    packet[15:0] = value[15:0];
    return packet;
  endfunction

  function automatic string describe(logic [255:0] packet);
    string ending;
    ending = packet[253] ? " batch_end" : "";
    if (packet[255:254] == 2'd0)
      return $sformatf("primitive box x %0d..%0d y %0d..%0d depth %0d..%0d%s", packet[55:50], packet[49:44],
                       packet[43:38], packet[37:32], packet[15:0], packet[31:16], ending);
    if (packet[255:254] != 2'd1)
      return $sformatf("reserved kind %0d", packet[255:254]);
    case (packet[247:240])
      8'd1: return $sformatf("screen %0d x %0d", packet[6:0], packet[14:8]);
      8'd2: return $sformatf("ring base %h000 pages %0d", packet[27:0], packet[52:32]);
      8'd3: return $sformatf("depth clear %0d", packet[15:0]);
      default: return $sformatf("configuration subtype %0d", packet[247:240]);
    endcase
  endfunction

  class random_source;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0)
        state = 1;
    endfunction

    function longint unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state;
    endfunction

    function int below(int limit);
      longint unsigned value;
      value = next() >> 16;
      return int'(value % longint'(limit));
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  // binning, depth, batches, records and ring

  class binner;
    int width;
    int height;
    logic [15:0] depth [512][4];
    logic [63:0] words [512];
    logic [511:0] occupancy;
    int slot;
    bit ring_valid;
    logic [27:0] ring_base;
    int ring_pages;
    longint ring_pointer;
    write_beat produced [$];
    int records;
    int batches;
    int primitives;
    int tests [8];

    function new();
      reset();
    endfunction

    function void reset();
      width = 0;
      height = 0;
      foreach (depth[n, b])
        depth[n][b] = 16'hffff;
      foreach (words[n])
        words[n] = '0;
      occupancy = '0;
      slot = 0;
      ring_valid = 0;
      ring_base = '0;
      ring_pages = 0;
      ring_pointer = 0;
      produced.delete();
      foreach (tests[t])
        tests[t] = 0;
    endfunction

    function void accept(logic [255:0] packet);
      foreach (tests[t])
        tests[t] = 0;
      case (packet[255:254])
        2'd0: bin_primitive(packet);
        2'd1: configure(packet);
        default: ;
      endcase
    endfunction

    local function void configure(logic [255:0] packet);
      int subtype;
      int new_width;
      int new_height;
      int pages;
      subtype = int'(packet[247:240]);
      if (subtype < 1 || subtype > 3)
        return;
      close_batch();
      case (subtype)
        1: begin
          new_width = int'(packet[6:0]);
          new_height = int'(packet[14:8]);
          if (new_width >= 1 && new_width <= 64 && new_height >= 1 && new_height <= 64 && new_width * new_height <= 512) begin
            width = new_width;
            height = new_height;
          end
        end
        2: begin
          pages = int'(packet[52:32]);
          if (pages != 0) begin
            ring_valid = 1;
            ring_base = packet[27:0];
            ring_pages = pages;
            ring_pointer = 0;
          end
        end
        default: begin
          foreach (depth[n, b])
            depth[n][b] = packet[15:0];
        end
      endcase
    endfunction

    local function void bin_primitive(logic [255:0] packet);
      int x_min;
      int x_max;
      int y_min;
      int y_max;
      int n;
      x_min = int'(packet[55:50]);
      x_max = int'(packet[49:44]);
      y_min = int'(packet[43:38]);
      y_max = int'(packet[37:32]);
      if (x_max > width - 1)
        x_max = width - 1;
      if (y_max > height - 1)
        y_max = height - 1;
      for (int by = y_min; by <= y_max; by++) begin
        for (int bx = x_min; bx <= x_max; bx++) begin
          n = by * width + bx;
          tests[n % 8]++;
          test_bin(packet, bx, by, n);
        end
      end
      primitives++;
      slot++;
      if (packet[253] || slot == 64)
        close_batch();
    endfunction

    local function void test_bin(logic [255:0] packet, int bx, int by, int n);
      longint a [3];
      longint b [3];
      longint c [3];
      longint x0;
      longint x1;
      longint y0;
      longint y1;
      longint high;
      longint low;
      bit touched [4][4];
      bit full [4][4];
      bit covered [4];
      bit fully [4];
      bit visible;
      int block;
      logic [15:0] depth_min;
      logic [15:0] depth_max;

      for (int e = 0; e < 3; e++) begin
        a[e] = longint'($signed(packet[232 - 64 * e +: 16]));
        b[e] = longint'($signed(packet[216 - 64 * e +: 16]));
        c[e] = longint'($signed(packet[184 - 64 * e +: 32]));
      end
      depth_max = packet[31:16];
      depth_min = packet[15:0];

      // sub-block corners
      for (int i = 0; i < 4; i++) begin
        for (int j = 0; j < 4; j++) begin
          x0 = 128 * bx + 32 * i;
          x1 = x0 + 32;
          y0 = 128 * by + 32 * j;
          y1 = y0 + 32;
          touched[i][j] = 1;
          full[i][j] = 1;
          for (int e = 0; e < 3; e++) begin
            high = c[e] + (a[e] >= 0 ? a[e] * x1 : a[e] * x0) + (b[e] >= 0 ? b[e] * y1 : b[e] * y0);
            low = c[e] + (a[e] >= 0 ? a[e] * x0 : a[e] * x1) + (b[e] >= 0 ? b[e] * y0 : b[e] * y1);
            if (high < 0)
              touched[i][j] = 0;
            if (low < 0)
              full[i][j] = 0;
          end
        end
      end

      // blocks
      for (int p = 0; p < 2; p++) begin
        for (int q = 0; q < 2; q++) begin
          block = 2 * q + p;
          covered[block] = touched[2 * p][2 * q] | touched[2 * p + 1][2 * q] | touched[2 * p][2 * q + 1] | touched[2 * p + 1][2 * q + 1];
          fully[block] = full[2 * p][2 * q] & full[2 * p + 1][2 * q] & full[2 * p][2 * q + 1] & full[2 * p + 1][2 * q + 1];
        end
      end

      // visibility against the depth from before the update
      visible = 0;
      for (int k = 0; k < 4; k++) begin
        if (covered[k] && depth[n][k] >= depth_min)
          visible = 1;
      end

      // update
      for (int k = 0; k < 4; k++) begin
        if (fully[k] && depth[n][k] > depth_max)
          depth[n][k] = depth_max;
      end

      if (visible) begin
        words[n][slot] = 1'b1;
        occupancy[n] = 1'b1;
      end
    endfunction

    function void close_batch();
      if (slot == 0)
        return;
      batches++;
      if (ring_valid)
        write_record();
      foreach (words[n])
        words[n] = '0;
      occupancy = '0;
      slot = 0;
    endfunction

    local function void write_record();
      logic [127:0] beats [$];
      logic [63:0] low_word;
      bit low_held;
      longint ring_beats;
      write_beat beat;

      for (int k = 0; k < 4; k++)
        beats.push_back(occupancy[128 * k +: 128]);
      low_held = 0;
      low_word = '0;
      for (int n = 0; n < 512; n++) begin
        if (occupancy[n]) begin
          if (low_held) begin
            beats.push_back({words[n], low_word});
            low_held = 0;
          end else begin
            low_word = words[n];
            low_held = 1;
          end
        end
      end
      if (low_held)
        beats.push_back({64'd0, low_word});

      ring_beats = longint'(ring_pages) * 256;
      foreach (beats[i]) begin
        beat.address = {ring_base, 12'd0} + 40'((ring_pointer % ring_beats) * 16);
        beat.data = beats[i];
        beat.record = records;
        beat.beat = i;
        produced.push_back(beat);
        ring_pointer = (ring_pointer + 1) % ring_beats;
      end
      records++;
    endfunction
  endclass

  // bursts and write responses

  class burst;
    logic [39:0] address;
    int length;
    bit from_tail;
    int taken;
    write_beat beats [$];
  endclass

  class write_checker;
    write_beat expected [$];
    write_beat tail [$];
    burst in_flight [$];
    burst replay [$];
    int beats_written;
    int bursts_written;
    int tail_bursts;
    bit status_error;
    logic [1:0] status_code;
    logic [127:0] image [logic [39:0]];

    function void add(write_beat beat);
      expected.push_back(beat);
    endfunction

    function string take_address(logic [39:0] address, int length);
      burst entry;
      entry = new();
      entry.address = address;
      entry.length = length;
      entry.taken = 0;

      if (replay.size() > 0) begin
        if (replay[0].address != address || replay[0].length != length)
          return $sformatf("burst at %h of %0d beats after the fabric reset, expected the abandoned burst at %h of %0d beats again",
                           address, length, replay[0].address, replay[0].length);
        void'(replay.pop_front());
      end

      if (tail.size() > 0 && tail[0].address == address)
        entry.from_tail = 1;
      else begin
        tail.delete();
        entry.from_tail = 0;
      end

      for (int i = 0; i < length; i++) begin
        if (entry.from_tail ? tail.size() == 0 : expected.size() == 0)
          return $sformatf("burst at %h of %0d beats: beat %0d is beyond every expected record", address, length, i);
        entry.beats.push_back(entry.from_tail ? tail.pop_front() : expected.pop_front());
        if (entry.beats[i].address != address + 40'(16 * i))
          return $sformatf("burst at %h of %0d beats: beat %0d goes to %h, expected record %0d beat %0d at %h",
                           address, length, i, address + 40'(16 * i), entry.beats[i].record, entry.beats[i].beat, entry.beats[i].address);
      end
      if (entry.from_tail)
        tail_bursts++;
      in_flight.push_back(entry);
      return "";
    endfunction

    function string take_data(logic [127:0] data);
      burst entry;
      write_beat beat;
      string message;
      if (in_flight.size() == 0)
        return "write data with no burst address taken";
      entry = in_flight[0];
      beat = entry.beats[entry.taken];
      message = "";
      if (data !== beat.data)
        message = $sformatf("record %0d beat %0d at %h: expected %h, seen %h", beat.record, beat.beat, beat.address, beat.data, data);
      image[beat.address] = beat.data;
      entry.taken++;
      beats_written++;
      if (entry.taken == entry.length) begin
        void'(in_flight.pop_front());
        bursts_written++;
      end
      return message;
    endfunction

    function void response(logic [1:0] code);
      if (code != 2'd0 && !status_error) begin
        status_error = 1;
        status_code = code;
      end
    endfunction

    function void fabric_reset();
      burst entry;
      for (int i = in_flight.size() - 1; i >= 0; i--) begin
        entry = in_flight[i];
        for (int k = entry.length - 1; k >= 0; k--) begin
          if (entry.from_tail)
            tail.push_front(entry.beats[k]);
          else
            expected.push_front(entry.beats[k]);
        end
      end
      replay = in_flight;
      in_flight.delete();
      status_error = 0;
      status_code = 2'd0;
    endfunction

    // bursts already formed may still be written after a core reset, as a prefix of what was expected
    function void core_reset();
      while (expected.size() > 0)
        tail.push_back(expected.pop_front());
    endfunction

    function bit done();
      return expected.size() == 0 && in_flight.size() == 0 && replay.size() == 0;
    endfunction
  endclass

endpackage
