// Directed case reader

  function automatic zru_block_model::outcome_t outcome_of(string name, string wins);
    if (name == "matched")
      return zru_block_model::MATCHED;
    if (name == "allocated")
      return zru_block_model::ALLOCATED;
    if (name == "raw")
      return zru_block_model::RAW_TESTED;
    return wins == "none" ? zru_block_model::FIFTH_NONE : zru_block_model::FIFTH_WON;
  endfunction

  // words of a line
  function automatic void split(string line, ref string words[$]);
    string word;
    word = "";
    for (int i = 0; i <= line.len(); i++) begin
      if (i == line.len() || line[i] == " " || line[i] == "\t") begin
        if (word.len() != 0)
          words.push_back(word);
        word = "";
      end else begin
        word = {word, string'(line[i])};
      end
    end
  endfunction

  function automatic logic [63:0] hex(string word);
    logic [63:0] value;
    value = '0;
    void'($sscanf(word, "%h", value));
    return value;
  endfunction

  // one line of a case file
  task automatic case_line(string line, int number, output bit understood);
    string words[$];
    int size;
    int block;
    logic [63:0] value;
    plane_t plane;
    zru_block_model state;

    split(line, words);
    size = words.size();
    understood = 1'b1;
    case (words[0])
      "note": $display("[%.3f ns] case line %0d: %s", $realtime, number, line.substr(5, line.len() - 1));
      "setup": begin
        understood = size == 5;
        plane.z0 = 32'(hex(words[2]));
        plane.dzdx = 32'(hex(words[3]));
        plane.dzdy = 32'(hex(words[4]));
        traffic.setup(7'(words[1].atoi()), plane);
      end
      "flat": begin
        understood = size == 3;
        traffic.setup(7'(words[1].atoi()), flat_plane(16'(hex(words[2]))));
      end
      "tangent": begin
        understood = size == 5;
        traffic.setup(7'(words[1].atoi()), generator.tangent(words[2].atoi(), words[3].atoi(), words[4].atoi(), 0));
      end
      "record": begin
        understood = size == 5 || size == 6 && words[5] == "loose";
        traffic.record(7'(words[1].atoi()), words[2].atoi(), hex(words[3]), words[4].atoi() != 0, size == 6);
      end
      "fill": begin
        understood = size == 2 || size == 3;
        generator.fill(7'(words[1].atoi()), size == 3 ? words[2].atoi() : -1);
      end
      "wait": begin
        understood = size == 2;
        wait_links();
        repeat (words[1].atoi())
          @(tick);
      end
      "ring": begin
        understood = size == 2 || size == 3;
        if (size == 3)
          ring_queue.push_back({1'b1, 1'b1, ADDR_ZCFG, 32'(hex(words[1]))});
        ring_write(32'(hex(words[size - 1])));
      end
      "ready": begin
        wait_links();
        while (rs_pl_ready !== 1'b1 || rs_cv_ready !== 1'b1)
          @(tick);
      end
      "settle": ring_settle();
      "drain": wait_drained();
      "wbready": begin
        understood = size == 2 && (words[1] == "on" || words[1] == "off") || size == 3;
        wb_arg = size == 3 ? words[2].atoi() : 0;
        case (words[1])
          "on": wb_mode = WB_ON;
          "off": wb_mode = WB_OFF;
          "random": wb_mode = WB_RANDOM;
          "every": wb_mode = WB_EVERY;
          default: understood = 1'b0;
        endcase
      end

      // the transfers that a hazard needs
      "same": begin
        if (last_setup_cycle != last_record_cycle)
          fail($sformatf("case line %0d: setup accepted in cycle %0d and record in cycle %0d, not the same cycle",
                         number, last_setup_cycle, last_record_cycle));
      end
      "adjacent": begin
        if (last_record_cycle != last_setup_cycle + 1)
          fail($sformatf("case line %0d: setup accepted in cycle %0d and record in cycle %0d, not adjacent",
                         number, last_setup_cycle, last_record_cycle));
      end

      // the model must agree with the intent of the case
      "check": begin
        understood = size == 4;
        block = words[1].atoi();
        state = model.state(block);
        if (state == null)
          fail($sformatf("case line %0d: block %0d has no record in the open screen tile", number, block));
        else if (state.last_outcome != outcome_of(words[2], words[3]) || (words[3] == "none") != (state.last_wins == 0))
          fail($sformatf("case line %0d: block %0d expected %s with %s wins, the model gives %s", number, block,
                         words[2], words[3], state.outcome_text()));
      end
      "live": begin
        understood = size == 3;
        block = words[1].atoi();
        state = model.state(block);
        if (state == null || state.raw || state.live_slots() != words[2].atoi())
          fail($sformatf("case line %0d: block %0d expected %s live slots", number, block, words[2]));
      end
      "leaves": begin
        understood = size == 3 && (words[2] == "raw" || words[2] == "compressed");
        leaves_form[words[1].atoi()] = words[2] == "raw";
      end

      // reuse check
      "clear": begin
        understood = size == 1;
        reuse_clear();
      end
      "zstat": begin
        understood = size == 2 && (words[1] == "0" || words[1] == "1");
        reuse_expect(words[1] == "1");
      end
      "reuse": begin
        understood = size == 3 && (words[2] == "yes" || words[2] == "no");
        block = words[1].atoi();
        state = model.state(block);
        if (state == null || state.last_reuse != (words[2] == "yes"))
          fail($sformatf("case line %0d: block %0d expected %s reuse, the model gives %s", number, block,
                         words[2] == "yes" ? "a" : "no", state != null && state.last_reuse ? "one" : "none"));
      end
      "consecutive": begin
        if (last_record_cycle != previous_record_cycle + 1 || last_setup_cycle != previous_record_cycle)
          fail($sformatf("case line %0d: records accepted in cycles %0d and %0d and setup in cycle %0d, not the first two consecutive with the setup beside the first",
                         number, previous_record_cycle, last_record_cycle, last_setup_cycle));
      end
      "clears": begin
        understood = size == 2 && (words[1] == "on" || words[1] == "off");
        if (words[1] == "on")
          stream_start();
        else
          stream_stop();
      end
      "seen": begin
        if (stream_hits == 0)
          fail($sformatf("case line %0d: no ZSTAT read right after a clear saw the reuse bit", number));
      end
      "corereset": begin
        understood = size == 2 && (words[1] == "0" || words[1] == "1");
        core_reset(10, '0, 0);
        ring_send({1'b1, 1'b0, ADDR_ZSTAT, words[1] == "1" ? PROBE_ONE : PROBE_ZERO});
      end
      "ringreset": begin
        understood = size == 4 && (words[3] == "0" || words[3] == "1");
        release_record.id = 7'(words[1].atoi());
        release_record.block = 4'(words[2].atoi());
        release_record.mask = '1;
        release_record.eot = 1'b0;
        release_record_valid = 1'b1;
        ring_reset(4, {1'b1, 1'b0, ADDR_ZSTAT, 32'h0}, words[3] == "1" ? PROBE_ONE : PROBE_ZERO);
      end
      default: understood = 1'b0;
    endcase
  endtask

  task automatic run_case(string path);
    int file;
    int number;
    int commands;
    int hash;
    string line;
    bit understood;
    string words[$];
    string body[$];
    int body_number[$];
    int rounds;

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot read %s", path));
      return;
    end
    number = 0;
    commands = 0;
    rounds = 0;
    while (!$feof(file)) begin
      line = "";
      if ($fgets(line, file) == 0)
        break;
      number++;

      // drop comments and blank lines
      hash = -1;
      for (int i = 0; i < line.len(); i++)
        if (hash < 0 && line[i] == "#")
          hash = i;
      if (hash >= 0)
        line = hash == 0 ? "" : line.substr(0, hash - 1);
      while (line.len() != 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == " "))
        line = line.len() == 1 ? "" : line.substr(0, line.len() - 2);
      if (line.len() == 0)
        continue;

      // lines between repeat N and end run N times
      words.delete();
      split(line, words);
      if (words[0] == "repeat" && words.size() == 2) begin
        rounds = words[1].atoi();
        body.delete();
        body_number.delete();
        continue;
      end
      if (rounds != 0 && words[0] == "end" && words.size() == 1) begin
        repeat (rounds)
          foreach (body[i]) begin
            case_line(body[i], body_number[i], understood);
            if (!understood)
              fail($sformatf("%s line %0d cannot be read: %s", path, body_number[i], body[i]));
            commands++;
          end
        rounds = 0;
        continue;
      end
      if (rounds != 0) begin
        body.push_back(line);
        body_number.push_back(number);
        continue;
      end

      case_line(line, number, understood);
      if (!understood)
        fail($sformatf("%s line %0d cannot be read: %s", path, number, line));
      commands++;
    end
    $fclose(file);
    if (commands == 0)
      fail($sformatf("%s holds no command", path));
    $display("[%.3f ns] %s: %0d commands", $realtime, path, commands);
  endtask

  // directed case file; +case names another
  task automatic run_cases(string path);
    start();
    run_case(case_file != "" ? case_file : path);
    finish_run();
  endtask
