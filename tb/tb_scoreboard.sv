// Records both output streams and compares them with fg.hex, box.hex and attr.hex
module tb_scoreboard #(
  parameter int CAPACITY = 65536
) (
  input logic         clk,
  input logic         fg_tvalid,
  input logic         fg_tready,
  input logic [63:0]  fg_tdata,
  input logic         box_tvalid,
  input logic         box_tready,
  input logic [127:0] box_tdata
);

  localparam logic [1:0] CLOSED = 2'd0;
  localparam logic [1:0] MERGE = 2'd1;
  localparam logic [1:0] COLUMN_END = 2'd2;
  localparam logic [127:0] NO_BOX = '1;

  // expected, as in the files: entry 0 is the count
  logic [63:0] fg_image [0:CAPACITY];
  logic [127:0] box_image [0:CAPACITY];
  logic [31:0] attr_image [0:CAPACITY];
  int unsigned fg_expected = 0;
  int unsigned box_expected = 0;
  int unsigned column_ends_expected = 0;

  // received
  logic [63:0] fg_got [$];
  longint unsigned fg_cycle [$];
  logic [127:0] box_got [$];
  int unsigned column_ends_got = 0;
  longint unsigned cycle = 0;
  bit recording = 1'b0;

  // column ends received before each enable from the disabled state: a
  // disable drops the open clusters, so attribution never crosses one
  int unsigned epoch_starts [$];
  int unsigned failures = 0;

  // attribution work lists
  logic [63:0] points [$];
  logic [127:0] records [$];
  logic [127:0] found [$];

  always @(posedge clk) begin
    cycle++;
    if (recording && fg_tvalid && fg_tready) begin
      fg_got.push_back(fg_tdata);
      fg_cycle.push_back(cycle);
    end
    if (recording && box_tvalid && box_tready) begin
      box_got.push_back(box_tdata);
      if (box_tdata[127:126] == COLUMN_END) begin
        column_ends_got++;
      end
    end
  end

  function automatic string mode(input bit prefix);
    if (prefix) begin
      return " (prefix)";
    end
    return "";
  endfunction

  function automatic void fail(input string check, input string text);
    failures++;
    $display("CHECK %s FAIL %s", check, text);
  endfunction

  function automatic void clear();
    fg_got.delete();
    fg_cycle.delete();
    box_got.delete();
    column_ends_got = 0;
    epoch_starts.delete();
  endfunction

  function automatic void mark_enable();
    epoch_starts.push_back(column_ends_got);
  endfunction

  // first column of the epoch after the one holding column k
  function automatic int unsigned epoch_end(input int unsigned k, input int unsigned columns);
    foreach (epoch_starts[i]) begin
      if (epoch_starts[i] > k && epoch_starts[i] < columns) begin
        return epoch_starts[i];
      end
    end
    return columns;
  endfunction

  // vector files; a file that can't be read fails the run
  task automatic load(input string directory);
    fg_image[0] = '1;
    box_image[0] = '1;
    attr_image[0] = '1;
    $readmemh({directory, "/fg.hex"}, fg_image);
    $readmemh({directory, "/box.hex"}, box_image);
    $readmemh({directory, "/attr.hex"}, attr_image);
    if (fg_image[0] === '1 || $isunknown(fg_image[0]) || fg_image[0] > 64'(CAPACITY)) begin
      fail("vector_files", {"cannot read ", directory, "/fg.hex"});
      fg_image[0] = '0;
    end
    if (box_image[0] === '1 || $isunknown(box_image[0]) || box_image[0] > 128'(CAPACITY)) begin
      fail("vector_files", {"cannot read ", directory, "/box.hex"});
      box_image[0] = '0;
    end
    if (attr_image[0] === '1 || $isunknown(attr_image[0]) || attr_image[0] > 32'(CAPACITY)) begin
      fail("vector_files", {"cannot read ", directory, "/attr.hex"});
      attr_image[0] = '0;
    end
    fg_expected = int'(fg_image[0]);
    box_expected = int'(box_image[0]);
    column_ends_expected = 0;
    for (int i = 1; i <= box_expected; i++) begin
      if (box_image[i][127:126] == COLUMN_END) begin
        column_ends_expected++;
      end
    end
    if (int'(attr_image[0]) != fg_expected) begin
      fail("vector_files", $sformatf("attr.hex has %0d entries for %0d points", attr_image[0], fg_expected));
    end
  endtask

  function automatic bit complete();
    return fg_got.size() >= fg_expected && box_got.size() >= box_expected;
  endfunction

  // merge notices compare on kind, absorbed root and column: the survivor depends on timing
  function automatic logic [127:0] comparable(input logic [127:0] record);
    logic [127:0] value;
    value = record;
    if (value[127:126] == MERGE) begin
      value[13:7] = '0;
    end
    return value;
  endfunction

  // foreground points, word for word; with prefix set, a cut stream must be a prefix
  function automatic void check_fg(input bit prefix);
    int unsigned mismatches;
    int unsigned n;
    mismatches = 0;
    n = fg_got.size();
    if (!prefix && n != fg_expected) begin
      fail("fg_points", $sformatf("%0d points received, %0d expected", n, fg_expected));
    end
    if (n > fg_expected) begin
      if (prefix) begin
        fail("fg_points", $sformatf("%0d points received, more than the %0d expected", n, fg_expected));
      end
      n = fg_expected;
    end
    for (int i = 0; i < n; i++) begin
      if (fg_got[i] !== fg_image[i + 1]) begin
        mismatches++;
        if (mismatches <= 5) begin
          fail("fg_points", $sformatf("point %0d got %h expected %h", i, fg_got[i], fg_image[i + 1]));
        end
      end
    end
    if (mismatches == 0 && (prefix || fg_got.size() == fg_expected)) begin
      $display("CHECK fg_points PASS %0d points in order%s", n, mode(prefix));
    end else if (mismatches > 0) begin
      fail("fg_points", $sformatf("%0d of %0d points differ", mismatches, n));
    end
  endfunction

  // column ends in exact order; between them a multiset of boxes and merge notices
  function automatic void check_box(input bit prefix);
    logic [127:0] got_set [$];
    logic [127:0] expected_set [$];
    int unsigned got_index;
    int unsigned expected_index;
    int unsigned interval;
    int unsigned errors_before;
    bit last_interval;
    errors_before = failures;
    got_index = 0;
    expected_index = 1;
    interval = 0;
    if (!prefix && box_got.size() != box_expected) begin
      fail("box_records", $sformatf("%0d records received, %0d expected", box_got.size(), box_expected));
    end
    while (got_index < box_got.size() || expected_index <= box_expected) begin
      got_set.delete();
      expected_set.delete();
      while (got_index < box_got.size() && box_got[got_index][127:126] != COLUMN_END) begin
        got_set.push_back(comparable(box_got[got_index]));
        got_index++;
      end
      while (expected_index <= box_expected && box_image[expected_index][127:126] != COLUMN_END) begin
        expected_set.push_back(comparable(box_image[expected_index]));
        expected_index++;
      end
      last_interval = got_index >= box_got.size();
      got_set.sort();
      expected_set.sort();
      if (prefix && last_interval) begin
        // a cut interval: every record received must be expected
        foreach (got_set[i]) begin
          int position [$];
          position = expected_set.find_first_index(x) with (x == got_set[i]);
          if (position.size() == 0) begin
            fail("box_records", $sformatf("interval %0d: %h not expected", interval, got_set[i]));
          end else begin
            expected_set.delete(position[0]);
          end
        end
        break;
      end
      if (got_set.size() != expected_set.size()) begin
        fail("box_records", $sformatf("interval %0d: %0d records, %0d expected", interval,
                                      got_set.size(), expected_set.size()));
      end else begin
        foreach (got_set[i]) begin
          if (got_set[i] !== expected_set[i]) begin
            fail("box_records", $sformatf("interval %0d: %h, expected %h", interval, got_set[i],
                                          expected_set[i]));
            break;
          end
        end
      end
      // the column end that closes the interval
      if (got_index < box_got.size() && expected_index <= box_expected) begin
        if (box_got[got_index] !== box_image[expected_index]) begin
          fail("column_ends", $sformatf("column end %0d got %h expected %h", interval, box_got[got_index],
                                        box_image[expected_index]));
        end
      end else if (got_index < box_got.size() || expected_index <= box_expected) begin
        if (got_index < box_got.size()) begin
          fail("column_ends", $sformatf("column end %0d not expected", interval));
        end else begin
          fail("column_ends", $sformatf("column end %0d missing", interval));
        end
        break;
      end
      got_index++;
      expected_index++;
      interval++;
    end
    if (failures == errors_before) begin
      $display("CHECK box_records PASS %0d records, %0d column ends%s", box_got.size(), column_ends_got,
               mode(prefix));
    end
  endfunction

  // The rule of the specification's output attribution, by stream position:
  // the column-end counts give each point's column; merge notices of that
  // column and later ones lead to the surviving root, whose closed box is the
  // point's box.
  function automatic void attribute();
    int unsigned start [$];
    int unsigned column_of_point;
    int unsigned left;
    int unsigned columns;
    int unsigned steps;
    logic [6:0] label;
    bit moved;
    bit done;
    found.delete();
    start.delete();
    start.push_back(0);
    foreach (records[i]) begin
      if (records[i][127:126] == COLUMN_END) begin
        start.push_back(i + 1);
      end
    end
    columns = start.size() - 1;
    start.push_back(records.size());
    column_of_point = 0;
    left = columns > 0 ? int'(records[start[1] - 1][27:12]) : 0;
    foreach (points[p]) begin
      while (column_of_point < columns && left == 0) begin
        column_of_point++;
        left = column_of_point < columns ? int'(records[start[column_of_point + 1] - 1][27:12]) : 0;
      end
      if (left > 0) begin
        left--;
      end
      if (points[p][51]) begin
        found.push_back(NO_BOX);
        continue;
      end
      label = points[p][50:44];
      done = 1'b0;
      for (int k = column_of_point; k < epoch_end(column_of_point, columns) && !done; k++) begin
        // merge notices of column k sit in interval k, before its column end
        steps = 0;
        do begin
          moved = 1'b0;
          for (int i = start[k]; i < start[k + 1] - 1; i++) begin
            if (records[i][127:126] == MERGE && records[i][6:0] == label && records[i][13:7] != label) begin
              label = records[i][13:7];
              moved = 1'b1;
              break;
            end
          end
          steps++;
        end while (moved && steps < 128);
        // boxes closed at the end of column k sit in interval k + 1
        for (int i = start[k + 1]; i < start[k + 2] && i < records.size(); i++) begin
          if (records[i][127:126] == CLOSED && records[i][110:104] == label) begin
            found.push_back(records[i]);
            done = 1'b1;
            break;
          end
        end
      end
      if (!done) begin
        found.push_back(NO_BOX);
      end
    end
  endfunction

  function automatic void check_attribution(input bit prefix);
    logic [127:0] expected_box [$];
    int unsigned mismatches;
    int unsigned attributed;

    // the rule applied to the model's own streams must give attr.hex
    points.delete();
    records.delete();
    for (int i = 1; i <= fg_expected; i++) begin
      points.push_back(fg_image[i]);
    end
    for (int i = 1; i <= box_expected; i++) begin
      records.push_back(box_image[i]);
    end
    attribute();
    expected_box.delete();
    mismatches = 0;
    for (int i = 1; i <= fg_expected; i++) begin
      expected_box.push_back(attr_image[i] == 0 ? NO_BOX : box_image[attr_image[i]]);
      if (found[i - 1] !== expected_box[i - 1]) begin
        mismatches++;
        if (mismatches <= 3) begin
          fail("attribution_rule", $sformatf("model point %0d: rule gives %h, attr.hex %h", i - 1,
                                             found[i - 1], expected_box[i - 1]));
        end
      end
    end
    if (mismatches == 0) begin
      $display("CHECK attribution_rule PASS %0d model points", fg_expected);
    end

    // the same rule on the received streams
    points = fg_got;
    records = box_got;
    attribute();
    mismatches = 0;
    attributed = 0;
    foreach (found[i]) begin
      if (i >= fg_expected) begin
        break;
      end
      if (found[i] !== NO_BOX) begin
        attributed++;
      end
      if (prefix && found[i] === NO_BOX) begin
        continue;
      end
      if (found[i] !== expected_box[i]) begin
        mismatches++;
        if (mismatches <= 5) begin
          fail("attribution", $sformatf("point %0d tied to %h, expected %h", i, found[i], expected_box[i]));
        end
      end
    end
    if (mismatches == 0) begin
      $display("CHECK attribution PASS %0d points, %0d tied to a closed box%s", found.size(), attributed,
               mode(prefix));
    end else begin
      fail("attribution", $sformatf("%0d points tied to the wrong box", mismatches));
    end
  endfunction

  // A closed root's slots are free only from the next column advance, so the
  // column after a box closes may neither use its label nor name it in a merge.
  function automatic void check_label_reuse();
    int unsigned start [$];
    int unsigned columns;
    int unsigned column_of_point;
    int unsigned left;
    int unsigned errors_before;
    bit closed [128];
    errors_before = failures;
    start.push_back(0);
    foreach (box_got[i]) begin
      if (box_got[i][127:126] == COLUMN_END) begin
        start.push_back(i + 1);
      end
    end
    columns = start.size() - 1;
    start.push_back(box_got.size());
    column_of_point = 0;
    left = columns > 0 ? int'(box_got[start[1] - 1][27:12]) : 0;
    for (int j = 0; j <= columns; j++) begin
      int unsigned last;
      last = (j < columns) ? start[j + 1] - 1 : start[j + 1];
      foreach (closed[l]) begin
        closed[l] = 1'b0;
      end
      for (int i = start[j]; i < last; i++) begin
        // every slot is free again after an enable
        if (box_got[i][127:126] == CLOSED && epoch_end(j - 1, columns + 1) != j) begin
          closed[box_got[i][110:104]] = 1'b1;
        end
      end
      for (int i = start[j]; i < last; i++) begin
        if (box_got[i][127:126] == MERGE && (closed[box_got[i][6:0]] || closed[box_got[i][13:7]])) begin
          fail("label_reuse", $sformatf("column %0d: merge notice %h names a label closed at its start", j,
                                        box_got[i]));
        end
      end
      // points of column j
      if (j < columns) begin
        for (int n = 0; n < int'(box_got[start[j + 1] - 1][27:12]) && column_of_point < fg_got.size(); n++) begin
          if (!fg_got[column_of_point][51] && closed[fg_got[column_of_point][50:44]]) begin
            fail("label_reuse", $sformatf("column %0d: point %0d carries label %0d, closed at the column start",
                                          j, column_of_point, fg_got[column_of_point][50:44]));
          end
          column_of_point++;
        end
      end
    end
    if (failures == errors_before) begin
      $display("CHECK label_reuse PASS %0d columns", columns);
    end
  endfunction

endmodule
