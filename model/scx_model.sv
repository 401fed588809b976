package scx_model;

  localparam int CHANNELS   = 4;
  localparam int OPEN_LINES = 3;

  // REGISTER MAP
  localparam bit [11:0] REG_DIGIT         = 12'h000;
  localparam bit [11:0] REG_CHANNEL       = 12'h004;
  localparam bit [11:0] REG_BATCH         = 12'h008;
  localparam bit [11:0] REG_FLUSH         = 12'h00C;
  localparam bit [11:0] REG_STATUS        = 12'h010;
  localparam bit [11:0] REG_IRQ_STATUS    = 12'h014;
  localparam bit [11:0] REG_IRQ_ENABLE    = 12'h018;
  localparam bit [11:0] REG_ELEMENTS      = 12'h020;
  localparam bit [11:0] REG_FORMAT_ERRORS = 12'h024;
  localparam bit [11:0] REG_BATCHES       = 12'h028;
  localparam bit [11:0] REG_WRITES        = 12'h030;
  localparam bit [11:0] REG_RESP_ERRORS   = 12'h040;

  localparam bit [31:0] DIGIT_RESET = 32'h0000_0800;
  localparam bit [31:0] BATCH_RESET = 32'h0000_0100;

  localparam bit [2:0] IRQ_RESPONSE = 3'b001;
  localparam bit [2:0] IRQ_FORMAT   = 3'b010;

  // One expected line write, with the batch it belongs to
  typedef struct packed {
    bit [27:0]  line;
    bit [511:0] data;
    bit [63:0]  strb;
    bit [31:0]  batch;
    bit         last;             // last write of its batch on this port
    bit         timed;            // held to the latency bound
    bit         steady;           // counts toward the batch interval
    bit [63:0]  close_cycle;
  } line_write_t;

  // ELEMENT FIELDS
  function automatic bit [27:0] line_of(bit [63:0] element);
    return element[63:36];
  endfunction

  function automatic bit [3:0] word_of(bit [63:0] element);
    return element[35:32];
  endfunction

  function automatic bit [63:0] make_element(bit [27:0] line, bit [3:0] word, bit [31:0] data);
    return {line, word, data};
  endfunction

  function automatic int channel_of(bit [27:0] line, int position);
    return int'((line >> position) & 28'd3);
  endfunction

  function automatic int digit_of(bit [27:0] line, int position);
    return int'((line >> position) & 28'hff);
  endfunction

  function automatic bit [27:0] set_field(bit [27:0] line, int position, int width, int value);
    bit [27:0] mask;
    mask = ((28'd1 << width) - 28'd1) << position;
    return (line & ~mask) | ((28'(value) << position) & mask);
  endfunction

  // REGISTER FIELD CHECKS
  function automatic bit digit_write_ok(bit [31:0] value);
    return value[4:0] <= 5'd20 && value[12:8] <= 5'd20;
  endfunction

  function automatic bit channel_write_ok(bit [31:0] value);
    return value[4:0] <= 5'd26;
  endfunction

  function automatic bit batch_write_ok(bit [31:0] value);
    return value[8:0] >= 9'd4 && value[8:0] <= 9'd256;
  endfunction

  // REFERENCE ENGINE
  class scx_reference;

    // Configuration as the crossbar and partitions see it
    bit [31:0] digit;
    bit [31:0] position;
    bit [31:0] size;
    bit [31:0] irq_enable;

    // Open batch
    int        count [CHANNELS];
    bit [63:0] open_elements [CHANNELS][$];
    bit [31:0] snapshot [CHANNELS];
    bit        snapshot_taken [CHANNELS];

    // Expected writes by port, in issue order
    line_write_t expected [CHANNELS][$];

    // Counters and interrupt events
    bit [31:0] elements;
    bit [31:0] format_errors;
    bit [31:0] batches;
    bit [31:0] writes [CHANNELS];
    bit [31:0] resp_errors [CHANNELS];
    bit [2:0]  irq_events;
    bit [31:0] batch_number;

    function new();
      reset();
    endfunction

    function void reset();
      digit      = DIGIT_RESET;
      position   = 0;
      size       = BATCH_RESET;
      irq_enable = 0;
      for (int k = 0; k < CHANNELS; k++) begin
        count[k] = 0;
        open_elements[k].delete();
        snapshot[k] = DIGIT_RESET;
        snapshot_taken[k] = 0;
        expected[k].delete();
        writes[k] = 0;
        resp_errors[k] = 0;
      end
      elements      = 0;
      format_errors = 0;
      batches       = 0;
      irq_events    = 0;
      batch_number  = 0;
    endfunction

    function int pending_writes();
      int total = 0;
      for (int k = 0; k < CHANNELS; k++)
        total += expected[k].size();
      return total;
    endfunction

    function int open_count();
      int total = 0;
      for (int k = 0; k < CHANNELS; k++)
        total += count[k];
      return total;
    endfunction

    // Mark every write still expected as exempt from the latency bound
    function void untime_pending();
      for (int k = 0; k < CHANNELS; k++)
        foreach (expected[k][i])
          expected[k][i].timed = 0;
    endfunction

    // BEAT DISPATCH
    function void accept_beat(bit [255:0] data, bit [31:0] keep, bit last, longint cycle,
                              bit timed, bit steady);
      bit [63:0] lane_element [4];
      bit        lane_present [4];
      int        lane_channel [4];
      int        needed [CHANNELS];
      bit        overflow;

      for (int k = 0; k < CHANNELS; k++)
        needed[k] = 0;

      for (int lane = 0; lane < 4; lane++) begin
        bit [7:0] lane_keep;
        lane_keep = keep[8*lane +: 8];
        lane_element[lane] = data[64*lane +: 64];
        lane_present[lane] = lane_keep == 8'hff;
        lane_channel[lane] = channel_of(line_of(lane_element[lane]), int'(position));
        if (lane_present[lane]) begin
          needed[lane_channel[lane]]++;
          elements++;
        end else if (lane_keep != 8'h00) begin
          format_errors++;
          irq_events |= IRQ_FORMAT;
        end
      end

      // A beat with no present element and no TLAST has no effect beyond its format errors.
      if (needed.sum() == 0 && !last)
        return;

      overflow = 0;
      for (int k = 0; k < CHANNELS; k++)
        if (count[k] + needed[k] > int'(size))
          overflow = 1;
      if (overflow)
        close(cycle, timed, steady);

      for (int lane = 0; lane < 4; lane++) begin
        if (lane_present[lane]) begin
          int k;
          k = lane_channel[lane];
          if (!snapshot_taken[k]) begin
            snapshot[k] = digit;
            snapshot_taken[k] = 1;
          end
          open_elements[k].push_back(lane_element[lane]);
          count[k]++;
        end
      end

      if (last)
        close(cycle, timed, steady);
    endfunction

    function void flush(longint cycle, bit timed, bit steady);
      close(cycle, timed, steady);
    endfunction

    // BATCH CLOSE
    function void close(longint cycle, bit timed, bit steady);
      if (open_count() == 0)
        return;
      batches++;
      for (int k = 0; k < CHANNELS; k++) begin
        build_writes(k, cycle, timed, steady);
        open_elements[k].delete();
        count[k] = 0;
        snapshot_taken[k] = 0;
      end
      batch_number++;
    endfunction

    // SORT AND MERGE ONE PARTITION
    function void build_writes(int k, longint cycle, bit timed, bit steady);
      bit [63:0]  sorted [$];
      int         keys [$];
      int         digit0_position;
      int         digit1_position;
      bit [27:0]  open_line [$];
      bit [511:0] open_data [$];
      bit [63:0]  open_strb [$];
      line_write_t issued [$];

      digit0_position = int'(snapshot[k][4:0]);
      digit1_position = int'(snapshot[k][12:8]);

      // Stable insertion sort on (digit1, digit0)
      foreach (open_elements[k][i]) begin
        bit [63:0] element;
        int key;
        int place;
        element = open_elements[k][i];
        key = digit_of(line_of(element), digit1_position) * 256
            + digit_of(line_of(element), digit0_position);
        place = sorted.size();
        while (place > 0 && keys[place-1] > key)
          place--;
        sorted.insert(place, element);
        keys.insert(place, key);
      end

      // Merge with the open-line buffer
      foreach (sorted[i]) begin
        bit [27:0] line;
        int word;
        int hit;
        line = line_of(sorted[i]);
        word = int'(word_of(sorted[i]));
        hit = -1;
        foreach (open_line[j])
          if (open_line[j] == line)
            hit = j;
        if (hit < 0) begin
          if (open_line.size() == OPEN_LINES) begin
            issued.push_back(new_write(open_line.pop_front(), open_data.pop_front(),
                                       open_strb.pop_front(), cycle, timed, steady));
          end
          open_line.push_back(line);
          open_data.push_back('0);
          open_strb.push_back('0);
          hit = open_line.size() - 1;
        end
        open_data[hit][32*word +: 32] = sorted[i][31:0];
        open_strb[hit][4*word +: 4] = 4'hf;
      end
      while (open_line.size() > 0)
        issued.push_back(new_write(open_line.pop_front(), open_data.pop_front(),
                                   open_strb.pop_front(), cycle, timed, steady));

      if (issued.size() > 0)
        issued[issued.size()-1].last = 1;
      foreach (issued[i])
        expected[k].push_back(issued[i]);
    endfunction

    function line_write_t new_write(bit [27:0] line, bit [511:0] data, bit [63:0] strb,
                                    longint cycle, bit timed, bit steady);
      line_write_t write;
      write.line        = line;
      write.data        = data;
      write.strb        = strb;
      write.batch       = batch_number;
      write.last        = 0;
      write.timed       = timed;
      write.steady      = steady;
      write.close_cycle = 64'(cycle);
      return write;
    endfunction

    // REGISTERS
    function bit [31:0] config_read(bit [11:0] address);
      case (address)
        REG_DIGIT:      return digit;
        REG_CHANNEL:    return position;
        REG_BATCH:      return size;
        REG_IRQ_ENABLE: return irq_enable;
        default:        return 0;
      endcase
    endfunction

    function bit [31:0] counter_read(bit [11:0] address);
      if (address == REG_ELEMENTS)      return elements;
      if (address == REG_FORMAT_ERRORS) return format_errors;
      if (address == REG_BATCHES)       return batches;
      for (int k = 0; k < CHANNELS; k++) begin
        if (address == REG_WRITES + 12'(4*k))      return writes[k];
        if (address == REG_RESP_ERRORS + 12'(4*k)) return resp_errors[k];
      end
      return 0;
    endfunction

    // Expected PSLVERR of a write, and its effect when accepted
    function bit config_write(bit [11:0] address, bit [31:0] value);
      case (address)
        REG_DIGIT: begin
          if (!digit_write_ok(value)) return 0;
          digit = value & 32'h0000_1f1f;
          return 1;
        end
        REG_CHANNEL: begin
          if (!channel_write_ok(value)) return 0;
          position = value & 32'h0000_001f;
          return 1;
        end
        REG_BATCH: begin
          if (!batch_write_ok(value)) return 0;
          size = value & 32'h0000_01ff;
          return 1;
        end
        REG_IRQ_ENABLE: begin
          irq_enable = value & 32'h0000_0007;
          return 1;
        end
        REG_FLUSH, REG_IRQ_STATUS:
          return 1;
        default:
          return 0;
      endcase
    endfunction

  endclass

endpackage
