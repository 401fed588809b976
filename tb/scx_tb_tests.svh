    // HELPERS
    task automatic wait_writes(input string what, input int limit = 20000);
      int waited;
      waited = 0;
      while (!ports_idle() && waited < limit) begin
        clk_step();
        waited++;
      end
      if (!ports_idle())
        for (int k = 0; k < 4; k++)
          if (model.expected[k].size() > 0)
            fail($sformatf("%s: port %0d still expects %0d writes (next line %h of batch %0d)",
                           what, k, model.expected[k].size(), model.expected[k][0].line,
                           model.expected[k][0].batch));
    endtask

    task automatic wait_until_cycle(input longint target);
      while (cycle < target)
        clk_step();
    endtask

    // The enable takes effect before the write completes, so a rising enable
    // is entered in the model first and a falling one after completion.
    task automatic irq_enable_write(input bit [31:0] value);
      bit error;
      bit [31:0] old_value;
      old_value = model.irq_enable;
      if (value[2:0] != 0)
        void'(model.config_write(REG_IRQ_ENABLE, value));
      apb_write(REG_IRQ_ENABLE, value, error);
      if (error) begin
        fail("IRQ_ENABLE write completed with PSLVERR");
        model.irq_enable = old_value;
      end else begin
        void'(model.config_write(REG_IRQ_ENABLE, value));
      end
      irq_unsettle();
    endtask

    // irq must settle to the level and stay there
    task automatic check_irq_level(input bit level, input string what);
      repeat (4) pclk_step();
      repeat (4) begin
        pclk_step();
        if (irq !== level) begin
          fail($sformatf("%s: irq %b, expected %b", what, irq, level));
          return;
        end
      end
    endtask

    // Digit values in short runs over small alphabets, so that equal bins meet
    // at distances 1, 2 and 3 and in neighbouring fields of one counter word
    function automatic void digit_pattern(ref int values [$], input int count);
      values.delete();
      while (values.size() < count) begin
        int alphabet [$];
        int length;
        int size;
        int base;
        length = random_range(6, 24);
        case (random_range(0, 6))
          0: size = 1;
          1: size = 2;
          2: size = 3;
          3: size = 4;
          4: size = 6;
          5: size = 16;
          default: size = 256;
        endcase
        base = random_range(0, 255);
        for (int i = 0; i < size; i++)
          alphabet.push_back(chance(50) ? (base ^ (i & 3)) & 255 : random_range(0, 255));
        for (int i = 0; i < length && values.size() < count; i++)
          values.push_back(alphabet[random_range(0, size - 1)]);
      end
    endfunction

    // Stable order of indices by one digit list
    function automatic void stable_order(ref int keys [$], ref int order [$]);
      order.delete();
      for (int i = 0; i < keys.size(); i++) begin
        int place;
        place = order.size();
        while (place > 0 && keys[order[place - 1]] > keys[i])
          place--;
        order.insert(place, i);
      end
    endfunction

    // Equal bins at distances 1, 2 and 3 with different bins between, for
    // digit 0 and digit 1 in arrival order and digit 1 in digit-0 order
    int pattern_counts [3][3] = '{default: '{default: 0}};

    function automatic void count_patterns(int sequence_kind, ref int values [$]);
      for (int i = 1; i < values.size(); i++) begin
        if (values[i] == values[i - 1])
          pattern_counts[sequence_kind][0]++;
        else if (i >= 2 && values[i] == values[i - 2])
          pattern_counts[sequence_kind][1]++;
        else if (i >= 3 && values[i] == values[i - 3] && values[i - 1] != values[i - 2])
          pattern_counts[sequence_kind][2]++;
      end
    endfunction

    // Digits that fill the four bins of one counter word with the given
    // counts, in random order
    function automatic void word_pattern(ref int values [$], input int word, input int counts [4]);
      values.delete();
      for (int bin = 0; bin < 4; bin++)
        for (int i = 0; i < counts[bin]; i++)
          values.insert(random_range(0, values.size()), 4 * word + bin);
    endfunction

    // One batch whose digits give the counter patterns. Kind 0 sets both
    // digits in arrival order (fill and pass 1), kind 1 sets digit 1 in
    // digit-0-sorted order (pass 2), kind 2 uses the extreme bins and kind 3
    // puts the whole batch into one counter word for each digit, with counts
    // of up to 200 in a field, so that the high bits of the fields and of
    // their partial sums are used.
    task automatic stream_pattern_batch(input int kind, input int count, input bit sparse,
                                        input int empty_percent, input int tag);
      bit [63:0] lists [4][$];
      for (int k = 0; k < 4; k++) begin
        int first [$];
        int second [$];
        int order [$];
        digit_pattern(first, count);
        digit_pattern(second, count);
        if (kind == 1) begin
          int sorted_second [$];
          stable_order(first, order);
          sorted_second = second;
          foreach (order[i])
            second[order[i]] = sorted_second[i];
        end
        if (kind == 3) begin
          int splits [4][4] = '{'{100, 20, 120, 16}, '{200, 10, 40, 6}, '{70, 70, 70, 46},
                                '{20, 100, 100, 36}};
          word_pattern(first, random_range(0, 63), splits[k]);
          word_pattern(second, random_range(0, 63), splits[(k + 1) % 4]);
        end
        if (kind == 2) begin
          for (int i = 0; i < count; i++) begin
            case (k)
              0: begin first[i] = 0;         second[i] = 0;         end
              1: begin first[i] = 255;       second[i] = 255;       end
              2: begin first[i] = (i & 1) ? 255 : 0; second[i] = (i & 2) ? 0 : 255; end
              default: begin first[i] = i & 255; second[i] = 255 - (i & 255); end
            endcase
          end
        end
        begin
          int sorted_second [$];
          stable_order(first, order);
          foreach (order[i])
            sorted_second.push_back(second[order[i]]);
          count_patterns(0, first);
          count_patterns(1, second);
          count_patterns(2, sorted_second);
        end
        for (int i = 0; i < count; i++) begin
          bit [27:0] filler;
          filler = 28'($urandom());
          filler[25:16] = 10'(i + 256 * tag);
          lists[k].push_back(make_element(line_for(k, first[i], second[i], filler),
                                          4'($urandom()), $urandom()));
        end
      end
      stream_channels(lists, sparse, empty_percent, 1'b1);
    endtask

    task automatic reset_interval();
      max_interval   = 0;
      interval_count = 0;
      steady_ids.delete();
      for (int k = 0; k < 4; k++)
        batch_end_valid[k] = 1'b0;
    endtask

    task automatic check_interval(input string what, input int min_batches);
      note($sformatf("%s: %0d steady batches, %0d intervals, longest %0d cycles",
                     what, steady_ids.num(), interval_count, max_interval));
      if (steady_ids.num() < min_batches)
        fail($sformatf("%s: only %0d batches at steady state", what, steady_ids.num()));
      if (max_interval > INTERVAL_BOUND)
        fail($sformatf("%s: batch interval %0d cycles exceeds %0d", what, max_interval, INTERVAL_BOUND));
    endtask

    // WORKLOAD
    task automatic test_workload();
      int warmup;
      int target;
      warmup = 3;
      target = 16;
      set_ports(90, 2, 24, 0);
      reset_interval();
      while (model.batch_number < target) begin
        steady_mark = model.batch_number >= warmup;
        stream_random(4, 25, 0);
      end
      steady_mark = 1'b0;
      drain("workload");
      check_counters("workload");
      check_interval("workload", 10);
      $display("FIGURE batch_cycles %0d", max_interval);
    endtask

    // COUNTER BYPASS
    task automatic test_bypass();
      set_ports(100, 1, 4, 0);
      config_write(REG_CHANNEL, 32'd26);

      // Digit 0 at bits 7:0, digit 1 at bits 15:8, batches back to back
      stream_pattern_batch(0, 256, 1'b1, 20, 0);
      stream_pattern_batch(1, 256, 1'b1, 10, 1);
      stream_pattern_batch(2, 256, 1'b0, 0, 2);
      stream_pattern_batch(0, 256, 1'b0, 0, 3);
      stream_pattern_batch(1, 256, 1'b1, 0, 0);
      gap_percent = 15;
      stream_pattern_batch(0, 97, 1'b1, 30, 1);
      stream_pattern_batch(1, 160, 1'b1, 20, 2);
      gap_percent = 0;
      stream_pattern_batch(3, 256, 1'b0, 0, 3);
      stream_pattern_batch(3, 256, 1'b1, 0, 0);
      wait_writes("bypass d0=0 d1=8");

      // Equal digit positions
      config_write(REG_DIGIT, 32'h0000_0404);
      stream_pattern_batch(0, 256, 1'b1, 10, 0);
      stream_pattern_batch(1, 256, 1'b0, 0, 1);
      wait_writes("bypass d0=d1=4");

      // Digit 1 below digit 0
      config_write(REG_DIGIT, 32'h0000_000c);
      stream_pattern_batch(1, 256, 1'b1, 10, 2);
      stream_pattern_batch(0, 200, 1'b0, 0, 3);

      drain("bypass");
      check_counters("bypass");
      note($sformatf("patterns A-A/A-B-A/A-B-C-A: digit 0 arrival %0d/%0d/%0d, digit 1 arrival %0d/%0d/%0d, digit 1 sorted %0d/%0d/%0d",
                     pattern_counts[0][0], pattern_counts[0][1], pattern_counts[0][2],
                     pattern_counts[1][0], pattern_counts[1][1], pattern_counts[1][2],
                     pattern_counts[2][0], pattern_counts[2][1], pattern_counts[2][2]));
    endtask

    // BATCH CLOSING AND LATENCY
    task automatic test_closing();
      int specials [5] = '{1, 44, 255, 256, 257};
      bit [31:0] bad_sizes [8] = '{32'd0, 32'd1, 32'd3, 32'd257, 32'd258, 32'd511, 32'h0000_0203,
                                   32'hffff_fe00};
      bit [63:0] lanes [4];
      set_ports(100, 1, 4, 0);

      // One element closed by TLAST, then idle
      for (int lane = 0; lane < 4; lane++)
        lanes[lane] = random_element(lane);
      push_beat(make_beat(lanes, 4'b0001, 1'b1));
      wait_writes("single element", LATENCY_BOUND + 100);
      push_beat(make_beat(lanes, 4'b1111, 1'b1));
      wait_writes("one element per channel", LATENCY_BOUND + 100);

      // Per-channel counts at the size limit and around it
      foreach (specials[i]) begin
        int counts [4];
        for (int k = 0; k < 4; k++)
          counts[k] = (k == i % 4) ? specials[i] : random_range(0, specials[i] < 200 ? specials[i] : 200);
        stream_counts(counts, 1'b0, 1'b1);
      end
      wait_writes("special counts", 3 * LATENCY_BOUND);

      // TLAST on an empty beat, then on an empty beat with nothing open
      stream_counts('{3, 0, 5, 1}, 1'b1, 1'b0);
      push_beat(make_beat(lanes, 4'b0000, 1'b1));
      push_beat(make_beat(lanes, 4'b0000, 1'b1));

      // Flush with no TLAST
      stream_counts('{10, 0, 3, 7}, 1'b0, 1'b0);
      flush_now();
      wait_writes("flush without TLAST", LATENCY_BOUND + 100);

      // Every batch of a loaded engine within the bound
      stream_random(1000, 20, 0);
      stream_random(1, 0, 100);
      wait_writes("loaded", 6 * LATENCY_BOUND);

      // Batch size limits
      foreach (bad_sizes[i])
        write_expect(REG_BATCH, bad_sizes[i], 1'b1, "BATCH out of range");
      read_expect(REG_BATCH, 32'd256, "BATCH kept");

      // Size 4 with whole beats on one channel, one batch a beat
      config_write(REG_BATCH, 32'hffff_fe04);
      read_expect(REG_BATCH, 32'd4, "BATCH 4");
      for (int i = 0; i < 16; i++) begin
        int channel;
        channel = random_range(0, 3);
        for (int lane = 0; lane < 4; lane++)
          lanes[lane] = random_element(channel);
        push_beat(make_beat(lanes, 4'hf, 1'b0));
      end
      stream_random(12, 50, 0);
      for (int i = 0; i < 8; i++) begin
        int channel;
        channel = random_range(0, 3);
        for (int lane = 0; lane < 4; lane++)
          lanes[lane] = random_element(lane == 3 ? (channel + 1) % 4 : channel);
        push_beat(make_beat(lanes, 4'hf, i == 7));
      end
      wait_writes("size 4", 3 * LATENCY_BOUND);

      config_write(REG_BATCH, 32'd5);
      stream_random(20, 50, 5);
      config_write(REG_BATCH, 32'd256);
      stream_random(40, 20, 0);

      drain("closing");
      check_counters("closing");
    endtask

    // CHANNEL SKEW
    task automatic test_skew();
      int pattern [4][4] = '{'{0, 1, 2, 3}, '{0, 1, 2, 0}, '{1, 2, 3, 0}, '{0, 1, 2, 3}};
      set_ports(100, 1, 4, 0);

      // 5/4/4/3 elements per four beats
      reset_interval();
      while (model.batch_number < 9) begin
        steady_mark = model.batch_number >= 2;
        for (int b = 0; b < 4; b++) begin
          bit [63:0] lanes [4];
          for (int lane = 0; lane < 4; lane++)
            lanes[lane] = chance(30) ? pooled_element(pattern[b][lane]) : random_element(pattern[b][lane]);
          push_beat(make_beat(lanes, 4'hf, 1'b0));
        end
      end
      steady_mark = 1'b0;
      drain("5/4/4/3");
      check_interval("5/4/4/3", 5);

      // Channel 0 twenty beats ahead of the others in every batch
      reset_interval();
      for (int batch = 0; batch < 8; batch++) begin
        steady_mark = batch >= 2;
        for (int b = 0; b < 20; b++) begin
          bit [63:0] lanes [4];
          for (int lane = 0; lane < 4; lane++)
            lanes[lane] = random_element(0);
          push_beat(make_beat(lanes, 4'hf, 1'b0));
        end
        for (int b = 0; b < 176; b++) begin
          bit [63:0] lanes [4];
          int shift;
          shift = random_range(0, 3);
          for (int lane = 0; lane < 4; lane++)
            lanes[lane] = random_element((lane + shift) % 4);
          push_beat(make_beat(lanes, 4'hf, 1'b0));
        end
      end
      steady_mark = 1'b0;
      drain("channel 0 ahead");
      check_interval("channel 0 ahead", 4);
      check_counters("skew");
    endtask

    // CONFIGURATION WITH BATCHES IN FLIGHT
    task automatic random_config_write(input longint close_cycle);
      bit [11:0] address;
      bit [31:0] value;
      case (random_range(0, 2))
        0: begin
          address = REG_DIGIT;
          value = {19'($urandom()), 5'(random_range(0, 20)), 3'($urandom()), 5'(random_range(0, 20))};
        end
        1: begin
          address = REG_CHANNEL;
          value = {27'($urandom()), 5'(random_range(0, 26))};
        end
        default: begin
          address = REG_BATCH;
          value = {23'($urandom()), 9'(random_range(48, 256))};
        end
      endcase
      config_write(address, value);
      note($sformatf("configuration %h = %h written %0d cycles after the closing beat",
                     address, value & 32'h1fff, cycle - close_cycle));
    endtask

    task automatic test_config();
      int delays [18] = '{0, 0, 60, 60, 150, 150, 300, 300, 450, 450, 600, 600, 750, 750, 900, 900,
                          1100, 1100};
      set_ports(100, 1, 4, 0);

      // During fill, channels 2 and 3 open after the write and take the new digits
      stream_counts('{60, 60, 0, 0}, 1'b1, 1'b0);
      config_write(REG_DIGIT, 32'h0000_0a03);
      stream_counts('{100, 100, 150, 150}, 1'b1, 1'b1);
      stream_counts('{40, 0, 40, 0}, 1'b0, 1'b0);
      config_write(REG_CHANNEL, 32'd9);
      config_write(REG_BATCH, 32'd30);
      stream_counts('{40, 40, 40, 40}, 1'b1, 1'b1);
      config_write(REG_BATCH, 32'd256);

      // During fill again, with channels 1 and 3 open before the write
      stream_counts('{0, 60, 0, 60}, 1'b0, 1'b0);
      config_write(REG_DIGIT, 32'h0000_140c);
      stream_counts('{100, 100, 100, 100}, 1'b0, 1'b1);

      // A beat right behind a closing beat reaches each partition while its
      // fill buffer is still taken, so its entry waits inside the partition
      // with STATUS.queued clear. The batch it opens keeps the old digits.
      stream_counts('{200, 200, 200, 200}, 1'b0, 1'b0);
      for (int b = 0; b < 2; b++) begin
        bit [63:0] lanes [4];
        for (int lane = 0; lane < 4; lane++)
          lanes[lane] = random_element(lane);
        push_beat(make_beat(lanes, 4'hf, b == 0));
      end
      config_write(REG_DIGIT, 32'h0000_0002);
      stream_counts('{80, 80, 80, 80}, 1'b0, 1'b1);

      // After the closing beat, at delays that reach scan, pass 1, pass 2 and
      // merge. Every other batch starts from an idle engine, so that the
      // delays fall in known phases.
      foreach (delays[i]) begin
        int counts [4];
        longint close_cycle;
        if (i % 2 == 0)
          wait_writes("config idle");
        for (int k = 0; k < 4; k++)
          counts[k] = random_range(150, 250);
        stream_counts(counts, chance(50), 1'b1);
        wait_stream_idle();
        close_cycle = last_accept_cycle;
        wait_until_cycle(close_cycle + delays[i]);
        random_config_write(close_cycle);
        if (chance(50))
          random_config_write(close_cycle);
        write_expect(REG_DIGIT, 32'h0000_1500, 1'b1, "DIGIT out of range");
      end

      drain("config");
      check_counters("config");
    endtask

    // TKEEP, TLAST AND QUEUE FILL
    task automatic test_format();
      bit [31:0] status;
      bit error;
      set_ports(100, 1, 4, 0);

      // Holes, partly kept lanes, TLAST on partial and empty beats, TLAST runs
      for (int i = 0; i < 500; i++) begin
        bit [63:0] lanes [4];
        beat_t beat;
        int run;
        for (int lane = 0; lane < 4; lane++)
          lanes[lane] = chance(40) ? pooled_element(random_range(0, 3)) : random_element(random_range(0, 3));
        beat = make_beat(lanes, 4'hf, chance(6));
        for (int lane = 0; lane < 4; lane++) begin
          int roll;
          roll = random_range(0, 99);
          if (roll < 15)
            beat.keep[8*lane +: 8] = 8'h00;
          else if (roll < 27)
            beat.keep[8*lane +: 8] = 8'(random_range(1, 254));
        end
        push_beat(beat);
        if (chance(3)) begin
          run = random_range(1, 3);
          for (int r = 0; r < run; r++) begin
            beat = make_beat(lanes, 4'(random_range(0, 15)), 1'b1);
            if (chance(40))
              beat.keep = '0;
            push_beat(beat);
          end
        end
      end
      drain("format");
      apb_read(REG_IRQ_STATUS, status, error);
      if (error || !status[1] || status[0])
        fail($sformatf("IRQ_STATUS %h after partly kept elements (PSLVERR %b)", status, error));
      write_expect(REG_IRQ_STATUS, 32'h0000_0002, 1'b0, "IRQ_STATUS clear");
      apb_read(REG_IRQ_STATUS, status, error);
      if (error || status[1])
        fail($sformatf("IRQ_STATUS %h after clearing format", status));
      check_counters("format");

      // TLAST beats with four lanes on channel 0 while its queue is nearly full
      config_write(REG_BATCH, 32'd32);
      ready_percent[0] = 0;
      update_timing();

      // The stalled engine takes only about 145 of these beats, so they are queued at once rather
      // than through push_beat, which would wait for room that never comes.
      for (int i = 0; i < 160; i++) begin
        bit [63:0] lanes [4];
        int zeros;
        zeros = (i % 10 == 9) ? 4 : random_range(1, 4);
        for (int lane = 0; lane < 4; lane++)
          lanes[lane] = random_element(lane < zeros ? 0 : random_range(1, 3));
        stream_queue.push_back(make_beat(lanes, 4'hf, (i % 10 == 9) || chance(20)));
      end
      for (int waited = 0; waited < 4000 && tready_low_run < 200 && (stream_queue.size() > 0 || tvalid_q); waited++)
        clk_step();
      ready_percent[0] = 25;
      wait_cycles(3000);
      ready_percent[0] = 100;
      update_timing();
      config_write(REG_BATCH, 32'd256);
      drain("queue full");
      check_counters("queue full");
    endtask

    // BACKPRESSURE, RESPONSES AND THE OUTSTANDING LIMIT
    task automatic test_backpressure();
      bit [31:0] status;
      bit error;

      // Random readiness, late and failed responses, stream gaps
      for (int k = 0; k < 4; k++) begin
        ready_percent[k]    = random_range(35, 80);
        aw_ready_percent[k] = random_range(60, 100);
        b_delay_min[k]      = 0;
        b_delay_max[k]      = random_range(10, 60);
        b_error_percent[k]  = 5;
      end
      update_timing();
      gap_percent = 30;
      config_write(REG_BATCH, 32'd128);
      for (int i = 0; i < 500; i++) begin
        bit [63:0] lanes [4];
        beat_t beat;
        for (int lane = 0; lane < 4; lane++)
          lanes[lane] = chance(40) ? pooled_element(random_range(0, 3)) : random_element(random_range(0, 3));
        beat = make_beat(lanes, 4'hf, chance(2));
        if (chance(10))
          beat.keep[8*random_range(0, 3) +: 8] = 8'h00;
        push_beat(beat);
      end
      drain("backpressure", 60000);
      gap_percent = 0;

      // Responses with nothing outstanding
      for (int k = 0; k < 4; k++) begin
        b_unexpected[k] = 1'b1;
        wait_cycles(4);
      end
      wait_cycles(20);
      check_counters("unexpected responses");
      apb_read(REG_IRQ_STATUS, status, error);
      if (error || !status[0])
        fail($sformatf("IRQ_STATUS %h after error responses", status));

      // At most 64 writes outstanding with responses held back
      set_ports(100, 1, 4, 0);
      config_write(REG_CHANNEL, 32'd26);
      config_write(REG_BATCH, 32'd256);
      for (int k = 0; k < 4; k++)
        b_hold[k] = 1'b1;
      update_timing();
      stream_pattern_batch(0, 256, 1'b0, 0, 0);
      wait_cycles(3000);
      apb_read(REG_STATUS, status, error);
      if (error || status[0] !== 1'b1)
        fail($sformatf("STATUS %h with writes outstanding", status));
      for (int k = 0; k < 4; k++)
        note($sformatf("port %0d: %0d writes outstanding at most, %0d edges at the limit",
                       k, max_outstanding[k], at_limit_cycles[k]));
      for (int k = 0; k < 4; k++)
        b_hold[k] = 1'b0;
      update_timing();
      drain("outstanding limit");
      check_counters("backpressure");
    endtask

    // FLUSH BEHIND QUEUED BEATS
    task automatic test_flush();
      bit [31:0] status;
      bit error;
      longint taken_from;
      longint held;
      int waited;

      // A flush as the first access after reset
      set_ports(100, 1, 4, 0);
      stream_random(6, 0, 0);
      flush_now();
      wait_writes("flush as the first access", LATENCY_BOUND);

      set_ports(0, 1, 4, 0);
      config_write(REG_CHANNEL, 32'd26);

      // Three batches fill the staging buffers while no write can issue
      for (int b = 0; b < 3; b++)
        stream_counts('{16, 16, 16, 16}, 1'b0, 1'b1);
      wait_stream_idle();
      wait_cycles(3000);
      apb_read(REG_STATUS, status, error);
      if (error || status[0] !== 1'b1)
        fail($sformatf("STATUS %h with every port stalled", status));

      // A hundred beats wait in the beat buffer when the flush is written
      taken_from = accepted_beats;
      stream_random(100, 0, 0);
      waited = 0;
      while ((stream_queue.size() > 0 || tvalid_q) && waited < 3000) begin
        clk_step();
        waited++;
      end
      if (accepted_beats - taken_from != 100)
        fail($sformatf("beat buffer took %0d of 100 beats", accepted_beats - taken_from));
      apb_read(REG_STATUS, status, error);
      if (error || status[0] !== 1'b1)
        fail($sformatf("STATUS %h with beats accepted and every port stalled", status));
      flush_now();
      read_expect(REG_FLUSH, 32'd0, "FLUSH with room in the beat buffer");

      // Another hundred beats fill the buffer, and the next flush waits
      for (int i = 0; i < 100; i++) begin
        bit [63:0] lanes [4];
        for (int lane = 0; lane < 4; lane++)
          lanes[lane] = random_element(random_range(0, 3));
        stream_queue.push_back(make_beat(lanes, 4'hf, 1'b0));
      end
      waited = 0;
      while (tready_low_run < 300 && waited < 5000) begin
        clk_step();
        waited++;
      end
      if (tready_low_run < 300)
        fail("beat buffer never filled with every port stalled");
      note($sformatf("%0d beats taken after the pipeline stalled", accepted_beats - taken_from));
      if (accepted_beats - taken_from < 127)
        fail($sformatf("only %0d beats taken behind a stalled pipeline", accepted_beats - taken_from));
      held = accepted_beats;
      read_expect(REG_STATUS, 32'd3, "STATUS with the beat buffer full");
      write_expect(REG_FLUSH, 32'd1, 1'b0, "FLUSH with the buffer full");
      model.flush(cycle, under_bound(), steady_mark);
      write_expect(REG_FLUSH, 32'd1, 1'b0, "second FLUSH while pending");
      read_expect(REG_FLUSH, 32'd1, "FLUSH pending");
      if (accepted_beats != held)
        fail("beat accepted while the buffer was full");

      set_ports(100, 1, 4, 0);
      wait_stream_idle();
      read_expect(REG_FLUSH, 32'd0, "FLUSH after the marker entered");
      drain("flush");
      check_counters("flush");

      // Flush behind beats that are still draining from the buffer
      stream_random(200, 20, 0);
      wait_stream_idle();
      flush_now();
      drain("flush behind draining beats");

      // Writing 0 requests nothing
      stream_counts('{5, 5, 5, 5}, 1'b0, 1'b0);
      wait_stream_idle();
      write_expect(REG_FLUSH, 32'hffff_fffe, 1'b0, "FLUSH write of 0");
      stream_counts('{5, 5, 5, 5}, 1'b0, 1'b1);
      drain("flush of 0");
      check_counters("flush of 0");

      // A flush after a configuration write, at gaps of 0 to 19 pclk cycles
      // from starts spread over a pclk cycle
      for (int step = 0; step < 80; step++) begin
        int gap;
        gap = step % 20;
        stream_random(2, 0, 0);
        wait_stream_idle();
        wait_cycles(100 + step / 20);
        write_expect(REG_DIGIT, 32'h0000_0800, 1'b0, "DIGIT before a flush");
        repeat (gap) pclk_step();
        flush_now();
        wait_writes($sformatf("flush %0d pclk cycles after a DIGIT write", gap), LATENCY_BOUND);
      end
      drain("flush after writes");
      check_counters("flush after writes");
    endtask

    // CORE RESET
    task automatic first_access_after_core_reset();
      bit [31:0] data;
      bit error;
      bit done;
      wait (rst_n === 1'b1);
      while (apb_lock)
        pclk_step();
      apb_lock = 1'b1;
      apb_transfer(1'b0, REG_DIGIT, '0, data, error, done);
      apb_lock = 1'b0;
      if (!done)
        fail("first access after the core reset abandoned");
      else if (!error && data !== DIGIT_RESET)
        fail($sformatf("first read of DIGIT after the core reset gave %h", data));
    endtask

    task automatic check_reset_values(input string what);
      bit [31:0] data;
      read_settled(REG_DIGIT, data);
      if (data !== DIGIT_RESET)
        fail($sformatf("%s: DIGIT %h after the core reset", what, data));
      read_expect(REG_CHANNEL, 32'd0, what);
      read_expect(REG_BATCH, BATCH_RESET, what);
      read_expect(REG_IRQ_ENABLE, 32'd0, what);
      read_expect(REG_FLUSH, 32'd0, what);
    endtask

    // Core reset at a chosen time with the stream restarting at once
    task automatic core_reset_with_restart(input real length, input int restart_beats);
      fork
        core_reset_pulse(length);
        begin
          wait (rst_n === 1'b0);
          wait (rst_n === 1'b1);
          stream_random(restart_beats, 20, 0);
        end
        begin
          wait (rst_n === 1'b0);
          first_access_after_core_reset();
        end
      join
    endtask

    task automatic test_core_reset();
      bit [31:0] data;
      bit error;

      // Full batch straight after power-up
      set_ports(100, 1, 4, 0);
      stream_counts('{256, 256, 256, 256}, 1'b0, 1'b1);
      wait_writes("first batch");

      // Reset in mid-fill, then a full batch
      while (model.count[0] < 100)
        stream_random(1, 0, 0);
      wait_stream_idle();
      wait_cycles(200);
      core_reset_with_restart(4.0 * pclk_period, 0);
      check_reset_values("after mid-fill reset");
      stream_counts('{256, 256, 256, 256}, 1'b0, 1'b1);
      drain("after mid-fill reset");
      check_counters("after mid-fill reset");

      // Resets at random points of random traffic
      for (int i = 0; i < 4; i++) begin
        int length_cycles;
        for (int k = 0; k < 4; k++) begin
          ready_percent[k] = random_range(50, 100);
          b_delay_max[k]   = random_range(2, 40);
          b_error_percent[k] = 5;
        end
        update_timing();
        gap_percent = random_range(0, 30);
        config_write(REG_DIGIT, {19'd0, 5'(random_range(0, 20)), 3'd0, 5'(random_range(0, 20))});
        config_write(REG_BATCH, 32'(random_range(64, 256)));
        fork
          stream_random(random_range(100, 900), 30, 2);
        join_none
        wait_cycles(random_range(200, 2500));
        length_cycles = (i % 2 == 0) ? 32 : random_range(33, 400);
        if (i == 1) begin
          // Accesses during a long reset complete with PSLVERR and apply nothing
          fork
            core_reset_with_restart(400.0 * clk_period, 200);
            begin
              wait (rst_n === 1'b0);
              repeat (6) pclk_step();
              apb_read(REG_DIGIT, data, error);
              if (!error)
                fail($sformatf("read during the core reset completed without PSLVERR (%h)", data));
              apb_write(REG_BATCH, 32'd100, error);
              if (!error)
                fail("write during the core reset completed without PSLVERR");
            end
          join
        end else begin
          core_reset_with_restart(real'(length_cycles) * clk_period, 200);
        end
        gap_percent = 0;
        check_reset_values($sformatf("random reset %0d", i));
        set_ports(100, 1, 4, 0);
        drain($sformatf("random reset %0d", i));
        check_counters($sformatf("random reset %0d", i));
      end

      // Reset while merge waits on AWREADY, with W already accepted
      for (int k = 0; k < 4; k++)
        aw_ready_percent[k] = 0;
      update_timing();
      config_write(REG_CHANNEL, 32'd26);
      stream_pattern_batch(0, 64, 1'b0, 0, 0);
      stream_pattern_batch(0, 64, 1'b0, 0, 1);
      for (int waited = 0; waited < 4000; waited++) begin
        if (aw_stall_cycles[0] > 100 && aw_stall_cycles[1] > 100 && aw_stall_cycles[2] > 100
            && aw_stall_cycles[3] > 100)
          break;
        clk_step();
      end
      for (int k = 0; k < 4; k++)
        if (aw_stall_cycles[k] <= 100)
          fail($sformatf("port %0d: merge never stalled on AWREADY", k));
      set_ports(100, 1, 4, 0);
      core_reset_with_restart(4.0 * pclk_period, 0);
      check_reset_values("after merge stall reset");
      config_write(REG_CHANNEL, 32'd26);
      stream_pattern_batch(1, 200, 1'b0, 0, 2);
      drain("after merge stall reset");
      check_counters("after merge stall reset");

      // Reset in each cycle of the APB handshake
      sweep_core_reset(1'b0);
      sweep_core_reset(1'b1);

      stream_counts('{30, 30, 30, 30}, 1'b1, 1'b1);
      drain("core reset");
      check_counters("core reset");
    endtask

    // Length in pclk cycles of a DIGIT read
    task automatic access_length(output int length);
      bit [31:0] data;
      bit error;
      bit done;
      realtime start;
      while (apb_lock)
        pclk_step();
      apb_lock = 1'b1;
      pclk_step();
      start = $realtime;
      apb_transfer(1'b0, REG_DIGIT, '0, data, error, done);
      length = int'(($realtime - start) / pclk_period);
      apb_lock = 1'b0;
    endtask

    task automatic write_settled(input bit [11:0] address, input bit [31:0] value);
      bit error;
      for (int attempt = 0; attempt < 20; attempt++) begin
        apb_write(address, value, error);
        if (!error)
          return;
      end
      fail($sformatf("write of %h to %h still PSLVERR", value, address));
    endtask

    // A read returns the value from before the reset or PSLVERR. A write is
    // never applied after the reset.
    task automatic sweep_core_reset(input bit write);
      int length;
      int offsets;
      string outcomes;
      access_length(length);
      offsets = (length + 1) * 8;
      note($sformatf("core reset sweep (%s): access of %0d pclk cycles, %0d offsets",
                     write ? "write" : "read", length, offsets + 1));
      outcomes = "";
      for (int offset = 0; offset <= offsets; offset++) begin
        bit [31:0] data;
        bit error;
        bit done;
        write_settled(REG_DIGIT, 32'h0000_0a03);
        model.digit = 32'h0000_0a03;
        repeat (2) pclk_step();
        while (apb_lock)
          pclk_step();
        apb_lock = 1'b1;
        pclk_step();
        fork
          apb_transfer(write, REG_DIGIT, 32'h0000_0b05, data, error, done);
          begin
            #(real'(offset) * clk_period + clk_period * 0.5 - SETTLE);
            rst_n_drive = 1'b0;
            #(4.0 * pclk_period);
            rst_n_drive = 1'b1;
          end
        join
        apb_lock = 1'b0;
        outcomes = {outcomes, !done ? "a" : error ? "e" : "v"};
        if (!done)
          fail($sformatf("offset %0d: access abandoned by the core reset", offset));
        else if (!write && !error && data !== 32'h0000_0a03)
          fail($sformatf("offset %0d: read across the core reset gave %h without PSLVERR", offset, data));
        repeat (4) pclk_step();
        read_settled(REG_DIGIT, data);
        if (data !== DIGIT_RESET)
          fail($sformatf("offset %0d: DIGIT %h after the core reset (write %b PSLVERR %b)",
                         offset, data, write, error));
      end
      note($sformatf("core reset sweep (%s) outcomes by offset, v normal, e PSLVERR: %s",
                     write ? "write" : "read", outcomes));
    endtask

    // APB RESET AND BOTH RESETS
    task automatic first_access_after_apb_reset(input bit both, input bit [31:0] expected,
                                                input string what);
      bit [31:0] data;
      bit error;
      bit done;
      realtime released;
      while (apb_lock)
        pclk_step();
      apb_lock = 1'b1;
      wait (presetn === 1'b1);
      released = $realtime;
      apb_transfer(1'b0, REG_DIGIT, '0, data, error, done);
      if (!done)
        fail($sformatf("%s: first access after presetn abandoned", what));
      else if (error && !both)
        fail($sformatf("%s: first access after presetn completed with PSLVERR", what));
      else if (!error && data !== expected)
        fail($sformatf("%s: first read after presetn gave %h, expected %h", what, data, expected));

      // With both resets, PSLVERR lasts only until the core reset is seen released
      if (both) begin
        while (error && $realtime - released < 12.0 * pclk_period) begin
          pclk_step();
          apb_transfer(1'b0, REG_DIGIT, '0, data, error, done);
          if (!error && data !== expected)
            fail($sformatf("%s: read after both resets gave %h", what, data));
        end
        if (error)
          fail($sformatf("%s: PSLVERR %0.1f ns after both resets ended", what, $realtime - released));
      end
      apb_lock = 1'b0;
    endtask

    task automatic test_apb_reset();
      int length;
      bit [31:0] data;
      bit error;

      set_ports(90, 1, 12, 0);
      config_write(REG_DIGIT, 32'h0000_0a03);
      config_write(REG_BATCH, 32'd200);

      // presetn alone during traffic and accesses
      fork
        stream_random(1200, 25, 1);
        begin
          for (int i = 0; i < 6; i++) begin
            wait_cycles(random_range(50, 400));
            fork
              begin
                bit [31:0] value;
                bit failed;
                bit done;
                apb_access(1'b0, chance(50) ? REG_DIGIT : REG_BATCH, '0, value, failed, done);
              end
              begin
                repeat (random_range(1, 6)) pclk_step();
                fork
                  apb_reset_pulse(4.0 * pclk_period);
                  begin
                    wait (presetn === 1'b0);
                    first_access_after_apb_reset(1'b0, 32'h0000_0a03, "presetn in traffic");
                  end
                join
              end
            join
          end
        end
      join
      read_expect(REG_BATCH, 32'd200, "BATCH kept through presetn");
      drain("presetn in traffic");
      check_counters("presetn in traffic");

      // presetn in each cycle of the handshake
      access_length(length);
      for (int offset = 0; offset <= (length + 1) * 8; offset++) begin
        bit write;
        bit done;
        bit [31:0] old_value;
        bit [31:0] new_value;
        write = offset % 2;
        old_value = model.digit;
        new_value = old_value == 32'h0000_0a03 ? 32'h0000_0305 : 32'h0000_0a03;
        while (apb_lock)
          pclk_step();
        apb_lock = 1'b1;
        pclk_step();
        fork
          apb_transfer(write, REG_DIGIT, new_value, data, error, done);
          begin
            #(real'(offset) * clk_period + clk_period * 0.5 - SETTLE);
            presetn_drive = 1'b0;
            #(4.0 * pclk_period);
            presetn_drive = 1'b1;
          end
        join
        apb_lock = 1'b0;
        if (done && !write && (error || data !== old_value))
          fail($sformatf("offset %0d: read completed before presetn with %h PSLVERR %b", offset, data, error));
        if (done && write && error)
          fail($sformatf("offset %0d: write completed with PSLVERR before presetn", offset));
        if (write && done)
          model.digit = new_value;
        if (write && !done) begin
          apb_read(REG_DIGIT, data, error);
          if (error || (data !== old_value && data !== new_value))
            fail($sformatf("offset %0d: DIGIT %h after a write abandoned by presetn", offset, data));
          model.digit = data;
        end else begin
          first_access_after_apb_reset(1'b0, model.digit, $sformatf("presetn offset %0d", offset));
        end
      end

      // presetn right after an access completes, then the first access at once
      fork
        apb_reset_pulse(4.0 * pclk_period);
        begin
          wait (presetn === 1'b0);
          first_access_after_apb_reset(1'b0, model.digit, "presetn while idle");
        end
      join

      // Both resets together in each cycle of the handshake
      both_reset_sweep();

      // Both resets during traffic
      set_ports(90, 1, 12, 0);
      for (int i = 0; i < 3; i++) begin
        fork
          stream_random(random_range(200, 700), 25, 2);
        join_none
        wait_cycles(random_range(300, 1500));
        fork
          begin
            align_reset_edge();
            rst_n_drive = 1'b0;
            presetn_drive = 1'b0;
            #(4.0 * pclk_period);
            rst_n_drive = 1'b1;
            presetn_drive = 1'b1;
          end
          begin
            wait (presetn === 1'b0);
            first_access_after_apb_reset(1'b1, DIGIT_RESET, "both in traffic");
          end
          begin
            wait (rst_n === 1'b0);
            wait (rst_n === 1'b1);
            stream_random(100, 25, 0);
          end
        join
        drain($sformatf("both in traffic %0d", i));
        check_counters($sformatf("both in traffic %0d", i));
      end
    endtask

    task automatic both_reset_sweep();
      int length;
      access_length(length);
      for (int offset = 0; offset <= (length + 1) * 8; offset++) begin
        bit [31:0] data;
        bit error;
        bit done;
        write_settled(REG_DIGIT, 32'h0000_0a03);
        repeat (2) pclk_step();
        while (apb_lock)
          pclk_step();
        apb_lock = 1'b1;
        pclk_step();
        fork
          apb_transfer(offset % 2, REG_DIGIT, 32'h0000_0b05, data, error, done);
          begin
            #(real'(offset) * clk_period + clk_period * 0.5 - SETTLE);
            rst_n_drive = 1'b0;
            presetn_drive = 1'b0;
            #(4.0 * pclk_period);
            rst_n_drive = 1'b1;
            presetn_drive = 1'b1;
          end
        join
        apb_lock = 1'b0;
        if (done && offset % 2 == 0 && !error && data !== 32'h0000_0a03)
          fail($sformatf("offset %0d: read across both resets gave %h without PSLVERR", offset, data));
        first_access_after_apb_reset(1'b1, DIGIT_RESET, $sformatf("both resets offset %0d", offset));
      end
    endtask

    // REGISTERS, COUNTERS AND INTERRUPT
    task automatic test_registers();
      bit [31:0] status;
      bit [31:0] data;
      bit error;
      bit [11:0] unmapped [12] = '{12'h01c, 12'h02c, 12'h050, 12'h054, 12'h080, 12'h100, 12'h7fc,
                                   12'hffc, 12'h001, 12'h002, 12'h013, 12'h022};
      bit [11:0] read_only [13] = '{REG_STATUS, REG_ELEMENTS, REG_FORMAT_ERRORS, REG_BATCHES,
                                    12'h030, 12'h034, 12'h038, 12'h03c, 12'h040, 12'h044, 12'h048,
                                    12'h04c, REG_STATUS};

      // Reset values
      read_expect(REG_DIGIT, DIGIT_RESET, "reset DIGIT");
      read_expect(REG_CHANNEL, 32'd0, "reset CHANNEL");
      read_expect(REG_BATCH, BATCH_RESET, "reset BATCH");
      read_expect(REG_FLUSH, 32'd0, "reset FLUSH");
      read_expect(REG_STATUS, 32'd0, "reset STATUS");
      read_expect(REG_IRQ_STATUS, 32'd0, "reset IRQ_STATUS");
      read_expect(REG_IRQ_ENABLE, 32'd0, "reset IRQ_ENABLE");
      check_counters("reset");

      // Fields, ranges and ignored bits
      write_expect(REG_DIGIT, 32'h0000_1414, 1'b0, "DIGIT 20/20");
      read_expect(REG_DIGIT, 32'h0000_1414, "DIGIT 20/20");
      write_expect(REG_DIGIT, 32'h0000_0015, 1'b1, "DIGIT digit0 21");
      write_expect(REG_DIGIT, 32'h0000_1500, 1'b1, "DIGIT digit1 21");
      write_expect(REG_DIGIT, 32'h0000_1f1f, 1'b1, "DIGIT 31/31");
      read_expect(REG_DIGIT, 32'h0000_1414, "DIGIT kept");
      write_expect(REG_DIGIT, 32'hffff_e0e0, 1'b0, "DIGIT outside bits");
      read_expect(REG_DIGIT, 32'h0000_0000, "DIGIT outside bits");
      write_expect(REG_DIGIT, 32'h5a5a_e7f3, 1'b0, "DIGIT outside bits");
      read_expect(REG_DIGIT, 32'h0000_0713, "DIGIT outside bits");
      write_expect(REG_CHANNEL, 32'd26, 1'b0, "CHANNEL 26");
      read_expect(REG_CHANNEL, 32'd26, "CHANNEL 26");
      write_expect(REG_CHANNEL, 32'd27, 1'b1, "CHANNEL 27");
      write_expect(REG_CHANNEL, 32'd31, 1'b1, "CHANNEL 31");
      read_expect(REG_CHANNEL, 32'd26, "CHANNEL kept");
      write_expect(REG_CHANNEL, 32'hffff_ffe3, 1'b0, "CHANNEL outside bits");
      read_expect(REG_CHANNEL, 32'd3, "CHANNEL outside bits");
      write_expect(REG_BATCH, 32'd4, 1'b0, "BATCH 4");
      read_expect(REG_BATCH, 32'd4, "BATCH 4");
      write_expect(REG_BATCH, 32'd3, 1'b1, "BATCH 3");
      write_expect(REG_BATCH, 32'd257, 1'b1, "BATCH 257");
      write_expect(REG_BATCH, 32'h0000_0200, 1'b1, "BATCH field 0");
      read_expect(REG_BATCH, 32'd4, "BATCH kept");
      write_expect(REG_BATCH, 32'hffff_fe40, 1'b0, "BATCH outside bits");
      read_expect(REG_BATCH, 32'd64, "BATCH outside bits");
      write_expect(REG_BATCH, 32'h0000_0300, 1'b0, "BATCH 256 with bit 9");
      read_expect(REG_BATCH, 32'd256, "BATCH 256");
      write_expect(REG_IRQ_ENABLE, 32'hffff_ffff, 1'b0, "IRQ_ENABLE all");
      read_expect(REG_IRQ_ENABLE, 32'h0000_0007, "IRQ_ENABLE all");
      write_expect(REG_IRQ_ENABLE, 32'h0000_0000, 1'b0, "IRQ_ENABLE none");
      write_expect(REG_FLUSH, 32'h0000_0000, 1'b0, "FLUSH 0");
      write_expect(REG_IRQ_STATUS, 32'hffff_fff8, 1'b0, "IRQ_STATUS outside bits");
      read_expect(REG_FLUSH, 32'd0, "FLUSH idle");
      read_expect(REG_BATCHES, 32'd0, "BATCHES after FLUSH 0");

      // Read-only registers and unmapped offsets
      foreach (read_only[i])
        write_expect(read_only[i], 32'hffff_ffff, 1'b1, "write to a read-only register");
      foreach (unmapped[i]) begin
        apb_read(unmapped[i], data, error);
        if (!error || data !== 32'd0)
          fail($sformatf("read of unmapped %h gave %h PSLVERR %b", unmapped[i], data, error));
        write_expect(unmapped[i], 32'h0000_0101, 1'b1, "write to an unmapped offset");
      end
      read_expect(REG_DIGIT, 32'h0000_0713, "DIGIT after unmapped writes");
      read_expect(REG_CHANNEL, 32'd3, "CHANNEL after unmapped writes");
      read_expect(REG_STATUS, 32'd0, "STATUS after writes");
      check_counters("after read-only writes");

      // Back-to-back accesses with no idle cycle
      while (apb_lock)
        pclk_step();
      apb_lock = 1'b1;
      pclk_step();
      for (int i = 0; i < 4; i++) begin
        bit done;
        apb_transfer(1'b0, i % 2 ? REG_CHANNEL : REG_DIGIT, '0, data, error, done);
        if (error || data !== (i % 2 ? 32'd3 : 32'h0000_0713))
          fail($sformatf("back-to-back read %0d gave %h PSLVERR %b", i, data, error));
      end
      apb_lock = 1'b0;

      // Format event, masked then enabled
      set_ports(100, 1, 4, 0);
      begin
        bit [63:0] lanes [4];
        beat_t beat;
        for (int lane = 0; lane < 4; lane++)
          lanes[lane] = random_element(lane);
        beat = make_beat(lanes, 4'hf, 1'b1);
        beat.keep[15:8] = 8'h7f;
        push_beat(beat);
      end
      drain("format event");
      read_expect(REG_IRQ_STATUS, 32'h0000_0006, "format and idle events");
      check_irq_level(1'b0, "format masked");
      irq_enable_write(32'h0000_0002);
      check_irq_level(1'b1, "format enabled");
      write_expect(REG_IRQ_STATUS, 32'h0000_0002, 1'b0, "clear format");
      check_irq_level(1'b0, "format cleared");
      read_expect(REG_IRQ_STATUS, 32'h0000_0004, "idle left set");

      // Idle event
      irq_enable_write(32'h0000_0004);
      check_irq_level(1'b1, "idle enabled");
      write_expect(REG_IRQ_STATUS, 32'h0000_0004, 1'b0, "clear idle");
      check_irq_level(1'b0, "idle cleared");
      stream_counts('{3, 4, 5, 6}, 1'b0, 1'b1);
      drain("idle event");
      read_expect(REG_IRQ_STATUS, 32'h0000_0004, "idle after a batch");
      check_irq_level(1'b1, "idle event");
      write_expect(REG_IRQ_STATUS, 32'h0000_0007, 1'b0, "clear all");
      check_irq_level(1'b0, "all cleared");

      // Response event on one port
      irq_enable_write(32'h0000_0001);
      b_error_percent[1] = 100;
      stream_counts('{0, 1, 0, 0}, 1'b0, 1'b1);
      drain("response event");
      b_error_percent[1] = 0;
      read_expect(REG_IRQ_STATUS, 32'h0000_0005, "response event");
      read_expect(REG_RESP_ERRORS + 12'h4, 32'd1, "RESP_ERRORS_1");
      check_irq_level(1'b1, "response enabled");
      irq_enable_write(32'h0000_0000);
      check_irq_level(1'b0, "response masked");
      write_expect(REG_IRQ_STATUS, 32'h0000_0005, 1'b0, "clear response");
      irq_enable_write(32'h0000_0007);
      check_irq_level(1'b0, "nothing pending");

      // STATUS with writes held and beats queued
      set_ports(0, 1, 4, 0);
      stream_counts('{8, 8, 8, 8}, 1'b0, 1'b1);
      wait_stream_idle();
      wait_cycles(1500);
      read_expect(REG_STATUS, 32'd1, "STATUS with writes waiting");
      for (int i = 0; i < 4000 && tready_low_run < 300; i++) begin
        bit [63:0] lanes [4];
        if (stream_queue.size() < 2) begin
          for (int lane = 0; lane < 4; lane++)
            lanes[lane] = random_element(random_range(0, 3));
          stream_queue.push_back(make_beat(lanes, 4'hf, 1'b0));
        end
        wait_cycles(1);
      end
      if (tready_low_run < 300)
        fail("beat buffer never filled with every port stalled");
      read_expect(REG_STATUS, 32'd3, "STATUS with the beat buffer full");
      check_irq_level(1'b0, "busy");
      set_ports(100, 1, 4, 0);
      drain("status");
      read_expect(REG_IRQ_STATUS, 32'h0000_0004, "idle after the stall");
      check_irq_level(1'b1, "idle after the stall");
      write_expect(REG_IRQ_STATUS, 32'h0000_0004, 1'b0, "clear idle");

      // Busy only because responses are held back
      for (int k = 0; k < 4; k++)
        b_hold[k] = 1'b1;
      update_timing();
      stream_counts('{2, 2, 2, 2}, 1'b0, 1'b1);
      wait_stream_idle();
      wait_cycles(1500);
      read_expect(REG_STATUS, 32'd1, "STATUS with responses held");
      read_expect(REG_IRQ_STATUS, 32'd0, "no idle while responses are held");
      for (int k = 0; k < 4; k++)
        b_hold[k] = 1'b0;
      update_timing();
      drain("responses held");
      read_expect(REG_IRQ_STATUS, 32'h0000_0004, "idle after the responses");
      irq_enable_write(32'h0000_0000);

      check_counters("registers");
    endtask

    // RANDOM MIX
    // irq against IRQ_STATUS and IRQ_ENABLE once the engine is idle
    task automatic check_irq_state(input string what);
      bit [31:0] status;
      bit [31:0] enable;
      bit error;
      apb_read(REG_IRQ_STATUS, status, error);
      apb_read(REG_IRQ_ENABLE, enable, error);
      if (enable !== model.irq_enable)
        fail($sformatf("%s: IRQ_ENABLE %h, expected %h", what, enable, model.irq_enable));
      if (status[1:0] !== model.irq_events[1:0])
        fail($sformatf("%s: IRQ_STATUS %h, events seen %b", what, status, model.irq_events));
      check_irq_level(|(status & enable), what);
    endtask

    task automatic random_beats(input int beats, input bit queue_all = 1'b0);
      int last_percent;
      int empty_percent;
      int partial_percent;
      int pool_percent;
      last_percent = random_range(0, 3) == 0 ? random_range(1, 20) : 0;
      empty_percent = random_range(0, 1) * random_range(0, 30);
      partial_percent = random_range(0, 3) == 0 ? random_range(1, 10) : 0;
      pool_percent = random_range(0, 100);
      for (int i = 0; i < beats; i++) begin
        bit [63:0] lanes [4];
        beat_t beat;
        int channel;
        channel = random_range(0, 3);
        for (int lane = 0; lane < 4; lane++) begin
          int k;
          k = chance(30) ? channel : random_range(0, 3);
          lanes[lane] = chance(pool_percent) ? pooled_element(k) : random_element(k);
        end
        beat = make_beat(lanes, 4'hf, chance(last_percent));
        for (int lane = 0; lane < 4; lane++)
          if (chance(empty_percent))
            beat.keep[8*lane +: 8] = 8'h00;
          else if (chance(partial_percent))
            beat.keep[8*lane +: 8] = 8'(random_range(1, 254));
        if (queue_all)
          stream_queue.push_back(beat);
        else
          push_beat(beat);
      end
    endtask

    task automatic random_ports();
      for (int k = 0; k < 4; k++) begin
        ready_percent[k]    = chance(50) ? 100 : random_range(20, 100);
        aw_ready_percent[k] = chance(70) ? 100 : random_range(30, 100);
        b_delay_min[k]      = random_range(0, 3);
        b_delay_max[k]      = b_delay_min[k] + random_range(0, 50);
        b_error_percent[k]  = chance(70) ? 0 : random_range(1, 20);
        b_hold[k]           = 1'b0;
      end
      update_timing();
    endtask

    task automatic test_random();
      irq_enable_write(32'(random_range(0, 7)));
      for (int episode = 0; episode < 40; episode++) begin
        int action;
        action = random_range(0, 11);
        if (trace)
          note($sformatf("episode %0d action %0d", episode, action));
        case (action)
          0, 1, 2, 3: begin
            gap_percent = chance(50) ? 0 : random_range(1, 60);
            random_beats(random_range(10, 250));
          end
          4:
            random_config_write(cycle);
          5:
            flush_now();
          6:
            random_ports();
          7: begin
            for (int k = 0; k < 4; k++)
              b_hold[k] = chance(50);
            update_timing();
            random_beats(random_range(50, 200), 1'b1);
            wait_cycles(random_range(100, 1500));
            for (int k = 0; k < 4; k++)
              b_hold[k] = 1'b0;
          end
          8: begin
            drain($sformatf("episode %0d", episode));
            check_counters($sformatf("episode %0d", episode));
            check_irq_state($sformatf("episode %0d", episode));
            for (int k = 0; k < 4; k++)
              b_unexpected[k] = chance(25);
            wait_cycles(20);
          end
          9: begin
            fork
              random_beats(random_range(50, 300));
            join_none
            wait_cycles(random_range(10, 800));
            core_reset_with_restart(real'(random_range(32, 120)) * clk_period, random_range(0, 40));
            irq_enable_write(32'(random_range(0, 7)));
          end
          10: begin
            fork
              random_beats(random_range(50, 300));
            join_none
            wait_cycles(random_range(10, 800));
            fork
              apb_reset_pulse(real'(random_range(4, 12)) * pclk_period);
              begin
                wait (presetn === 1'b0);
                first_access_after_apb_reset(1'b0, model.digit, "random presetn");
              end
            join
          end
          default: begin
            bit [31:0] data;
            bit error;
            apb_read(random_range(0, 1) ? REG_ELEMENTS : REG_WRITES + 12'(4 * random_range(0, 3)), data, error);
            if (error)
              fail("counter read completed with PSLVERR");
          end
        endcase
      end
      set_ports(100, 1, 4, 0);
      gap_percent = 0;
      drain("random");
      check_counters("random");
      check_irq_state("random");
    endtask

    // BEATS WITH NO PRESENT ELEMENT
    bit        window_open;
    int        window_edges;
    int        window_irq_edges;
    int        window_valid_edges;
    int        window_stalled_edges;
    int        window_reads;
    int        window_busy_reads;
    bit [31:0] window_status;

    // irq and the stream handshake at every clk edge of the window
    task automatic watch_window_edges();
      while (window_open) begin
        clk_step();
        window_edges++;
        if (irq !== 1'b0)
          window_irq_edges++;
        if (s_axis_tvalid) begin
          window_valid_edges++;
          if (s_axis_tready !== 1'b1)
            window_stalled_edges++;
        end
      end
    endtask

    // STATUS read back to back, with no idle pclk cycle between accesses
    task automatic poll_status_window();
      bit [31:0] data;
      bit error;
      bit done;
      while (apb_lock)
        pclk_step();
      apb_lock = 1'b1;
      pclk_step();
      while (window_open) begin
        apb_transfer(1'b0, REG_STATUS, '0, data, error, done);
        window_reads++;
        if (error || data[1:0] != 2'b00) begin
          window_busy_reads++;
          window_status |= data;
        end
      end
      apb_lock = 1'b0;
    endtask

    // Beats sent 200 cycles into a watched window that ends 300 cycles after the last of them
    task automatic send_idle_window(input string what, input beat_t beats [$], input bit [31:0] irq_status);
      longint taken_from;
      irq_enable_write(32'h0000_0004);
      write_expect(REG_IRQ_STATUS, 32'h0000_0007, 1'b0, {what, " IRQ_STATUS clear"});
      repeat (4) pclk_step();

      window_open          = 1'b1;
      window_edges         = 0;
      window_irq_edges     = 0;
      window_valid_edges   = 0;
      window_stalled_edges = 0;
      window_reads         = 0;
      window_busy_reads    = 0;
      window_status        = '0;
      taken_from           = accepted_beats;
      fork
        watch_window_edges();
        poll_status_window();
        begin
          wait_cycles(200);
          foreach (beats[i])
            push_beat(beats[i]);
          wait_stream_idle();
          wait_cycles(300);
          window_open = 1'b0;
        end
      join

      note($sformatf("%s: %0d STATUS reads and %0d clk edges watched", what, window_reads, window_edges));
      if (accepted_beats - taken_from != longint'(beats.size()) || window_valid_edges != beats.size()
          || window_stalled_edges != 0)
        fail($sformatf("%s: %0d beats accepted in %0d TVALID cycles, %0d with TREADY low, expected %0d",
                       what, accepted_beats - taken_from, window_valid_edges, window_stalled_edges,
                       beats.size()));
      if (window_irq_edges != 0)
        fail($sformatf("%s: irq high at %0d of %0d clk edges with only idle enabled",
                       what, window_irq_edges, window_edges));
      if (window_busy_reads != 0)
        fail($sformatf("%s: STATUS busy or queued (or PSLVERR) in %0d of %0d reads, bits seen %h",
                       what, window_busy_reads, window_reads, window_status));
      if (window_reads < 4)
        fail($sformatf("%s: only %0d STATUS reads in the window", what, window_reads));
      read_expect(REG_IRQ_STATUS, irq_status, {what, " IRQ_STATUS"});
      check_counters(what);
    endtask

    task automatic test_empty_beats();
      bit [31:0] format_before;
      bit [31:0] batches;
      bit error;
      bit [63:0] lanes [4];
      beat_t beats [$];
      string what;
      longint watch_end;
      set_ports(100, 1, 4, 0);

      // One to four empty beats in a row, any TDATA
      for (int count = 1; count <= 4; count++) begin
        beats.delete();
        for (int i = 0; i < count; i++) begin
          for (int lane = 0; lane < 4; lane++)
            lanes[lane] = random_element(random_range(0, 3));
          beats.push_back(make_beat(lanes, 4'b0000, 1'b0));
        end
        // The name goes through a variable, because Verilator 5.046 aborted (invalid free) on
        // return from this suspending task when the argument was a conditional expression.
        what = count == 1 ? "one empty beat" : $sformatf("%0d empty beats", count);
        send_idle_window(what, beats, 32'd0);
      end

      // A partly kept lane and no present element
      apb_read(REG_FORMAT_ERRORS, format_before, error);
      beats.delete();
      for (int lane = 0; lane < 4; lane++)
        lanes[lane] = random_element(lane);
      beats.push_back(make_beat(lanes, 4'b0000, 1'b0));
      beats[0].keep = 32'h0000_f000;
      send_idle_window("partly kept lane alone", beats, 32'h0000_0002);
      read_expect(REG_FORMAT_ERRORS, format_before + 32'd1, "partly kept lane alone FORMAT_ERRORS");
      write_expect(REG_IRQ_STATUS, 32'h0000_0007, 1'b0, "clear format");

      // An empty beat leaves open a batch over a lowered size
      stream_counts('{20, 0, 0, 0}, 1'b0, 1'b0);
      config_write(REG_BATCH, 32'd10);
      batches = model.batches;
      read_expect(REG_BATCHES, batches, "BATCHES before the empty beat");
      push_beat(make_beat(lanes, 4'b0000, 1'b0));
      wait_stream_idle();
      if (model.batches != batches)
        fail("reference model closed the batch on an empty beat");
      watch_end = cycle + 400;
      while (cycle < watch_end)
        read_expect(REG_BATCHES, batches, "BATCHES after an empty beat");

      // The next beat with an element closes the 20 elements first
      for (int lane = 0; lane < 4; lane++)
        lanes[lane] = random_element(1);
      push_beat(make_beat(lanes, 4'b0010, 1'b0));
      wait_writes("batch closed behind an empty beat", LATENCY_BOUND);
      read_expect(REG_BATCHES, batches + 32'd1, "BATCHES after the next element");
      drain("empty beats");
      check_counters("empty beats");
    endtask

    task automatic run_test(input string name);
      case (name)
        "workload":     test_workload();
        "bypass":       test_bypass();
        "closing":      test_closing();
        "skew":         test_skew();
        "config":       test_config();
        "format":       test_format();
        "backpressure": test_backpressure();
        "flush":        test_flush();
        "core_reset":   test_core_reset();
        "apb_reset":    test_apb_reset();
        "registers":    test_registers();
        "random":       test_random();
        "empty_beats":  test_empty_beats();
        default:        fail($sformatf("unknown test %s", name));
      endcase
    endtask
