// =============================================================================
// ceq_tb_pkg.sv
// Case files and expected-word streams for the testbenches
// =============================================================================

package ceq_tb_pkg;

  // ---------------------------------------------------------------------------
  // Case folder and meta keys
  // ---------------------------------------------------------------------------

  function automatic string case_dir();
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "";
    end
    return {"build/cases/", test, "/"};
  endfunction

  function automatic string test_name();
    string test;
    if (!$value$plusargs("test=%s", test)) begin
      test = "";
    end
    return test;
  endfunction

  class meta_file;

    string values [string];
    bit    found;

    function new(string path);
      int    fd;
      int    count;
      string key;
      string value;
      fd = $fopen(path, "r");
      found = (fd != 0);
      if (fd != 0) begin
        while (!$feof(fd)) begin
          count = $fscanf(fd, "%s %s\n", key, value);
          if (count == 2) begin
            values[key] = value;
          end
          else if (count <= 0) begin
            break;
          end
        end
        $fclose(fd);
      end
    endfunction

    function bit has(string key);
      return values.exists(key);
    endfunction

    // Values in meta.txt are decimal
    function longint get(string key, longint fallback);
      longint value;
      if (!values.exists(key)) begin
        return fallback;
      end
      if ($sscanf(values[key], "%d", value) != 1) begin
        return fallback;
      end
      return value;
    endfunction

  endclass

  // ---------------------------------------------------------------------------
  // Expected words with segments
  // ---------------------------------------------------------------------------

  // A line S opens a new segment. The segment before it may end early, but
  // only after a cut (a reset that can lose words in flight) has been seen
  // since that segment was entered. A line X matches any word.
  class expect_stream;

    string        name;
    int           width;
    logic [63:0]  words [$];
    bit           any   [$];
    int           starts [$];
    int           position;
    int           segment;
    int           cuts;
    int           matched;
    int           skipped;
    bit           loaded;
    string        message;

    function new(string stream_name, int word_width);
      name     = stream_name;
      width    = word_width;
      position = 0;
      segment  = 0;
      cuts     = 0;
      matched  = 0;
      skipped  = 0;
      loaded   = 0;
      starts.push_back(0);
    endfunction

    function bit load(string path);
      int          fd;
      string       token;
      logic [63:0] value;
      fd = $fopen(path, "r");
      if (fd == 0) begin
        return 0;
      end
      while ($fscanf(fd, "%s", token) == 1) begin
        if (token == "S") begin
          starts.push_back(words.size());
        end
        else if (token == "X") begin
          words.push_back('0);
          any.push_back(1'b1);
        end
        else begin
          if ($sscanf(token, "%h", value) != 1) begin
            $fclose(fd);
            return 0;
          end
          words.push_back(value);
          any.push_back(1'b0);
        end
      end
      $fclose(fd);
      loaded = 1;
      return 1;
    endfunction

    function int total();
      return words.size();
    endfunction

    function int segment_end(int index);
      if (index + 1 < starts.size()) begin
        return starts[index + 1];
      end
      return words.size();
    endfunction

    function bit agrees(int index, logic [63:0] word);
      logic [63:0] mask;
      mask = (width >= 64) ? '1 : ((64'd1 << width) - 64'd1);
      return any[index] || ((words[index] & mask) == (word & mask));
    endfunction

    function void cut();
      cuts++;
    endfunction

    // Returns 1 when the word is the next expected one
    function bit check(logic [63:0] word);
      int last;
      last = segment_end(segment);
      if (position < last && agrees(position, word)) begin
        position++;
        matched++;
        return 1;
      end

      // Skip to a later segment only across the cuts seen
      for (int next = segment + 1; next < starts.size() && next - segment <= cuts; next++) begin
        if (starts[next] < segment_end(next) && agrees(starts[next], word)) begin
          skipped  += last - position;
          for (int between = segment + 1; between < next; between++) begin
            skipped += segment_end(between) - starts[between];
          end
          cuts     -= next - segment;
          segment  = next;
          position = starts[next] + 1;
          matched++;
          return 1;
        end
      end

      if (position < last) begin
        message = $sformatf("%s word %0d (segment %0d): expected %h, got %h", name, position, segment,
                            words[position] & ((width >= 64) ? '1 : ((64'd1 << width) - 64'd1)), word);
      end
      else if (segment + 1 < starts.size()) begin
        message = $sformatf("%s: segment %0d complete, next segment starts %h, no cut seen, got %h",
                            name, segment, words[starts[segment + 1]], word);
      end
      else begin
        message = $sformatf("%s: all %0d words seen, extra word %h", name, words.size(), word);
      end
      return 0;
    endfunction

    // All words seen, except at a segment end left by a cut
    function bit complete();
      int remaining;
      remaining = 0;
      for (int later = segment + 1; later < starts.size(); later++) begin
        remaining += segment_end(later) - starts[later];
      end
      if (remaining > 0) begin
        return 0;
      end
      if (position == segment_end(segment)) begin
        return 1;
      end
      return segment + 1 < starts.size() && cuts > 0;
    endfunction

    function string missing();
      return $sformatf("%s: at word %0d of %0d (segment %0d of %0d), %0d matched, next expected %s",
                       name, position, words.size(), segment, starts.size(), matched,
                       (position < words.size()) ? $sformatf("%h", words[position]) : "none");
    endfunction

  endclass

endpackage
