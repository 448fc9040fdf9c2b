// -----------------------------------------------------------------------------
// kdc_tb_pkg.sv  testbench sectors, reference clustering and generators
// -----------------------------------------------------------------------------

package kdc_tb_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SLOTS         = 2048;
  localparam int COORD_MIN     = -32768;
  localparam int COORD_MAX     = 32767;
  localparam int RADIUS_RESET  = 50;
  localparam int MIN_RESET     = 3;
  localparam int DROPPED       = -1;

  // Documented figures of the block in clk cycles. The block is
  // cycle-deterministic, so each is exact and a run fails on any difference.
  // A design change that moves them restates them here, in this one table,
  // and in the measured sector time of the specification.
  function automatic int documented_cycles(string figure);
    case (figure)
      "sector_cycles":      return 19166;
      "build_cycles":       return 16579;
      "isolated_cycles":    return 32887;
      "fence_cycles":       return 117916;

      // mean period of the copies of each shape
      "shape_line":         return 17309;
      "shape_line_objects": return 18284;
      "shape_rails":        return 18390;
      "shape_zigzag":       return 18144;
      "shape_ring":         return 17252;
      "shape_switchback":   return 18724;

      default:              return 0;
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Random source
  // ---------------------------------------------------------------------------

  // The bench keeps its own generator so that a run repeats exactly in every
  // simulator and from every start state.
  class kdc_tb_random;
    longint unsigned state;

    function new(longint unsigned seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0)
        state = 1;
      repeat (8)
        void'(next());
    endfunction

    function longint unsigned next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      longint unsigned value;
      if (limit <= 1)
        return 0;
      value = next() >> 20;
      return int'(value % longint'(limit));
    endfunction

    function int between(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction
  endclass

  function automatic int clamp(int value);
    if (value < COORD_MIN)
      return COORD_MIN;
    if (value > COORD_MAX)
      return COORD_MAX;
    return value;
  endfunction

  function automatic int iabs(int value);
    return value < 0 ? -value : value;
  endfunction

  // ---------------------------------------------------------------------------
  // Sector
  // ---------------------------------------------------------------------------

  class kdc_tb_sector;
    string       name;
    int          count;
    int          radius;
    int          min_size;
    logic [63:0] points[];
    int          group[];
    int          clusters;
    int          serial;
    bit          adopt;
    int          labels_out;
    bit          lost;

    function new(string name, int count, int radius, int min_size);
      this.name     = name;
      this.count    = count;
      this.radius   = radius;
      this.min_size = min_size;
      points        = new[count];
      group         = new[count];
      clusters      = 0;
      serial        = 0;
      adopt         = 0;
      labels_out    = 0;
      lost          = 0;
      foreach (points[position]) begin
        points[position] = '0;
        group[position]  = 0;
      end
    endfunction

    function int used();
      return count < SLOTS ? count : SLOTS;
    endfunction

    function int coordinate(int position, int axis);
      logic signed [15:0] value;
      value = points[position][16*axis +: 16];
      return int'(value);
    endfunction

    function int index(int position);
      return int'(points[position][63:48]);
    endfunction

    function void place(int position, int x, int y, int z);
      logic [15:0] field [3];
      field[0] = 16'(clamp(x));
      field[1] = 16'(clamp(y));
      field[2] = 16'(clamp(z));
      points[position][47:0] = {field[2], field[1], field[0]};
    endfunction

    function void set_index(int position, int value);
      points[position][63:48] = 16'(value);
    endfunction

    // distinct indices, in a scrambled order
    function void number(kdc_tb_random random);
      int base;
      int step;
      base = random.below(65536);
      step = 2 * random.below(32768) + 1;
      foreach (points[position])
        set_index(position, (base + position * step) & 32'hFFFF);
    endfunction

    function void shuffle(kdc_tb_random random);
      logic [63:0] swap;
      for (int position = count - 1; position > 0; position--) begin
        int other;
        other            = random.below(position + 1);
        swap             = points[position];
        points[position] = points[other];
        points[other]    = swap;
      end
    endfunction

    function bit neighbours(int first, int second);
      longint distance;
      int     delta [3];
      for (int axis = 0; axis < 3; axis++) begin
        delta[axis] = coordinate(first, axis) - coordinate(second, axis);
        if (iabs(delta[axis]) > radius)
          return 0;
      end
      distance = longint'(delta[0]) * delta[0] + longint'(delta[1]) * delta[1]
               + longint'(delta[2]) * delta[2];
      return distance <= longint'(radius) * radius;
    endfunction

    // Brute-force connected components over every pair within r along the
    // widest axis. The root of each component is its smallest input position.
    function void reference();
      int     parent [];
      int     size   [];
      longint order  [];
      int     total;
      int     axis;
      int     widest;
      total    = used();
      parent   = new[total];
      size     = new[total];
      order    = new[total];
      clusters = 0;
      axis     = 0;
      widest   = -1;
      for (int candidate = 0; candidate < 3; candidate++) begin
        int low;
        int high;
        low  = COORD_MAX;
        high = COORD_MIN;
        for (int position = 0; position < total; position++) begin
          if (coordinate(position, candidate) < low)
            low = coordinate(position, candidate);
          if (coordinate(position, candidate) > high)
            high = coordinate(position, candidate);
        end
        if (high - low > widest) begin
          widest = high - low;
          axis   = candidate;
        end
      end
      for (int position = 0; position < total; position++) begin
        parent[position] = position;
        size[position]   = 0;
        order[position]  = (longint'(coordinate(position, axis) + 32768) << 12) | longint'(position);
      end
      order.sort();

      // pairs in order along that axis
      for (int first = 0; first < total; first++) begin
        int a;
        a = int'(order[first] & 4095);
        for (int second = first + 1; second < total; second++) begin
          int b;
          b = int'(order[second] & 4095);
          if (coordinate(b, axis) - coordinate(a, axis) > radius)
            break;
          if (neighbours(a, b))
            join_roots(parent, a, b);
        end
      end

      // sizes and groups
      for (int position = 0; position < total; position++)
        size[root(parent, position)]++;
      for (int position = 0; position < total; position++) begin
        int top;
        top = root(parent, position);
        if (accepted(size[top])) begin
          group[position] = top + 1;
          if (top == position)
            clusters++;
        end
        else
          group[position] = 0;
      end
      for (int position = total; position < count; position++)
        group[position] = DROPPED;
    endfunction

    function bit accepted(int size);
      return min_size <= 1 || size >= min_size;
    endfunction

    static function int root(ref int parent [], input int position);
      while (parent[position] != position) begin
        parent[position] = parent[parent[position]];
        position         = parent[position];
      end
      return position;
    endfunction

    static function void join_roots(ref int parent [], input int a, input int b);
      int first;
      int second;
      first  = root(parent, a);
      second = root(parent, b);
      if (first < second)
        parent[second] = first;
      else if (second < first)
        parent[first] = second;
    endfunction

  endclass

  // ---------------------------------------------------------------------------
  // Label stream check of one sector
  // ---------------------------------------------------------------------------

  class kdc_tb_check;
    kdc_tb_sector sector;
    int           position_of [int];
    bit           labelled    [];
    int           id_of_group [int];
    int           group_of_id [int];
    int           next_id;
    int           previous_id;
    int           labels;
    int           expected;
    int           accepted;
    bit           input_done;
    longint       first_cycle;
    longint       last_point_cycle;
    int           group_labels [int];
    int           last_group;

    function new(kdc_tb_sector sector);
      this.sector      = sector;
      expected         = sector.used();
      labelled         = new[expected];
      next_id          = 1;
      previous_id      = -1;
      labels           = 0;
      accepted         = 0;
      input_done       = 0;
      first_cycle      = 0;
      last_point_cycle = 0;
      last_group       = -1;
      for (int position = 0; position < expected; position++) begin
        labelled[position]                  = 0;
        position_of[sector.index(position)] = position;
      end
    endfunction

    function int largest_id();
      return next_id - 1;
    endfunction

    // Returns an empty string for a correct label, else what is wrong.
    function string label(logic [31:0] data, logic last);
      int    index;
      int    id;
      int    position;
      int    group;
      string problem;
      index   = int'(data[15:0]);
      id      = int'(data[31:16]);
      problem = "";
      labels++;

      // point
      if (!position_of.exists(index))
        return $sformatf("label %08h names index %04h, which is none of the %0d clustered points",
                         data, index, expected);
      position = position_of[index];
      if (labelled[position])
        return $sformatf("second label %08h for point %0d", data, position);
      labelled[position] = 1;
      group              = sector.group[position];
      last_group         = group;
      if (group_labels.exists(group))
        group_labels[group]++;
      else
        group_labels[group] = 1;

      // membership and numbering
      if (id == 0) begin
        if (group != 0)
          problem = $sformatf("point %0d labelled 0, but its cluster (first point %0d) is accepted",
                              position, group - 1);
      end
      else if (group == 0)
        problem = $sformatf("point %0d labelled %0d, but its cluster is below the minimum size %0d",
                            position, id, sector.min_size);
      else if (group_of_id.exists(id)) begin
        if (group_of_id[id] != group)
          problem = $sformatf("point %0d labelled %0d together with point %0d, but belongs with point %0d",
                              position, id, group_of_id[id] - 1, group - 1);
        else if (id != previous_id)
          problem = $sformatf("labels of cluster %0d are not contiguous (point %0d after a label of %0d)",
                              id, position, previous_id);
      end
      else begin
        if (id != next_id)
          problem = $sformatf("new cluster ID %0d on point %0d, expected %0d", id, position, next_id);
        else if (id_of_group.exists(group))
          problem = $sformatf("point %0d labelled %0d, but its cluster already has ID %0d",
                              position, id, id_of_group[group]);
        group_of_id[id] = group;
        if (!id_of_group.exists(group))
          id_of_group[group] = id;
        if (id >= next_id)
          next_id = id + 1;
      end
      previous_id = id;

      // last flag
      if (labels == expected && !last)
        problem = {problem, problem == "" ? "" : "; ",
                   $sformatf("lbl_last low on label %0d of %0d", labels, expected)};
      if (labels != expected && last)
        problem = {problem, problem == "" ? "" : "; ",
                   $sformatf("lbl_last high on label %0d of %0d", labels, expected)};
      return problem;
    endfunction

    function string close();
      if (labels < expected)
        return $sformatf("sector ended after %0d of %0d labels", labels, expected);
      if (largest_id() != sector.clusters)
        return $sformatf("sector ended with %0d accepted clusters, expected %0d", largest_id(),
                         sector.clusters);
      return "";
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // Generators
  // ---------------------------------------------------------------------------

  // Objects of surface, wall and compact shape plus isolated points, spaced so
  // that a query finds about `density` neighbours.
  function automatic kdc_tb_sector make_scene(kdc_tb_random random, string name, int count,
                                               int radius, int min_size, int density,
                                               int noise_percent);
    kdc_tb_sector sector;
    int           objects;
    int           position;
    int           span;
    int           reach;
    sector  = new(name, count, radius, min_size);
    reach   = radius < 8 ? 8 : radius;
    span    = 24000;
    objects = 1 + random.below(1 + count / 40);
    position = 0;

    // objects
    for (int object = 0; object < objects && position < count; object++) begin
      int members;
      int centre [3];
      int extent [3];
      int shape;
      int remaining;
      remaining = count - position;
      members   = object == objects - 1 ? remaining * (100 - noise_percent) / 100
                                        : random.between(1, 1 + 2 * count / objects);
      if (members > remaining)
        members = remaining;
      if (members < 1)
        members = 1;
      for (int axis = 0; axis < 3; axis++)
        centre[axis] = random.between(-span, span);
      shape = random.below(4);
      case (shape)
        0: begin
          extent[0] = reach * members / (2 * density) + 1;
          extent[1] = reach / 3 + 1;
          extent[2] = reach * 2;
        end
        1: begin
          extent[0] = reach * (1 + members / (density + 1)) / 2;
          extent[1] = extent[0];
          extent[2] = reach / 4 + 1;
        end
        default: begin
          extent[0] = reach * (1 + members / (2 * density + 1)) / 2 + 1;
          extent[1] = extent[0] / 2 + 1;
          extent[2] = extent[0] / 2 + 1;
        end
      endcase
      for (int member = 0; member < members; member++) begin
        int point [3];
        if (member > 0 && random.chance(3))
          sector.points[position][47:0] = sector.points[position - 1 - random.below(member)][47:0];
        else begin
          // Take each draw in a statement of its own. The language leaves the
          // order of a call's arguments to the simulator, and simulators differ.
          for (int axis = 0; axis < 3; axis++)
            point[axis] = centre[axis] + random.between(-extent[axis], extent[axis]);
          sector.place(position, point[0], point[1], point[2]);
        end
        position++;
      end
    end

    // isolated points
    while (position < count) begin
      int point [3];
      for (int axis = 0; axis < 3; axis++)
        point[axis] = random.between(-32000, 32000);
      sector.place(position, point[0], point[1], point[2]);
      position++;
    end

    sector.shuffle(random);
    sector.number(random);
    sector.reference();
    return sector;
  endfunction

  // Short chains at one spacing, so that the radius decides which chains hold
  // together. Chains run along an axis or a diagonal.
  function automatic kdc_tb_sector make_ladder(kdc_tb_random random, string name, int count,
                                                int spacing, int radius, int min_size);
    kdc_tb_sector sector;
    int           position;
    int           chain;
    sector   = new(name, count, radius, min_size);
    position = 0;
    chain    = 0;
    while (position < count) begin
      int length;
      int start [3];
      int step  [3];
      length = random.between(1, 9);
      for (int axis = 0; axis < 3; axis++) begin
        start[axis] = -30000 + 1500 * ((chain >> (5 * axis)) & 31) + random.below(200);
        step[axis]  = 0;
      end
      case (random.below(4))
        0: step[0] = spacing;
        1: step[1] = spacing;
        2: step[2] = spacing;
        default: begin
          step[0] = spacing * 7 / 10;
          step[1] = spacing * 7 / 10;
        end
      endcase
      for (int member = 0; member < length && position < count; member++) begin
        sector.place(position, start[0] + member * step[0], start[1] + member * step[1],
                     start[2] + member * step[2]);
        position++;
      end
      chain++;
    end
    sector.shuffle(random);
    sector.number(random);
    sector.reference();
    return sector;
  endfunction

  // Pairs at the ends of the coordinate range, joined or not by one unit.
  function automatic kdc_tb_sector make_extremes(kdc_tb_random random, string name, int count);
    kdc_tb_sector sector;
    int           position;
    int           radius;
    int           diagonal;
    radius   = 4095;
    diagonal = 2364;
    sector   = new(name, count, radius, 2);
    position = 0;

    // exact limits on every axis
    for (int axis = 0; axis < 3; axis++) begin
      int high [3];
      int low  [3];
      for (int other = 0; other < 3; other++) begin
        high[other] = other == axis ? COORD_MAX : 12000 * (axis + 1) - 20000;
        low[other]  = other == axis ? COORD_MIN : 12000 * (axis + 1) - 20000;
      end
      sector.place(position++, high[0], high[1], high[2]);
      sector.place(position++, low[0], low[1], low[2]);
      high[axis] = COORD_MAX - radius;
      sector.place(position++, high[0], high[1], high[2]);
      low[axis] = COORD_MIN + radius + 1;
      sector.place(position++, low[0], low[1], low[2]);
    end

    // corners on the diagonal bound
    sector.place(position++, COORD_MIN, COORD_MIN, COORD_MIN);
    sector.place(position++, COORD_MIN + diagonal, COORD_MIN + diagonal, COORD_MIN + diagonal);
    sector.place(position++, COORD_MAX, COORD_MAX, COORD_MAX);
    sector.place(position++, COORD_MAX - diagonal - 1, COORD_MAX - diagonal - 1,
                 COORD_MAX - diagonal - 1);
    sector.place(position++, COORD_MAX, COORD_MIN, COORD_MAX);
    sector.place(position++, COORD_MAX - radius, COORD_MIN, COORD_MAX - 1);

    // remainder far from the limits
    if (position < count)
      place_isolated(sector, position, count - 1, radius, -14000);
    sector.shuffle(random);
    sector.number(random);
    sector.reference();
    return sector;
  endfunction

  // Points on a coarse lattice that no radius up to `radius` joins.
  function automatic void place_isolated(kdc_tb_sector sector, int first, int last, int radius,
                                         int origin);
    int pitch;
    int side;
    pitch = radius + 1 + radius / 2;
    side  = 1;
    while (side * side * side < last - first + 1)
      side++;
    if (pitch * side > 60000)
      pitch = 60000 / side;
    for (int position = first; position <= last; position++) begin
      int step;
      step = position - first;
      sector.place(position, origin + (step % side) * pitch, origin + (step / side % side) * pitch,
                   origin + (step / (side * side)) * pitch);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Sparse graphs for leaf, seed and look-ahead cases
  // ---------------------------------------------------------------------------

  // Step of length at most `unit` along an axis, a face diagonal or a space
  // diagonal, each as long as that bound allows.
  function automatic void step_vector(kdc_tb_random random, int unit, output int step [3]);
    int kind;
    int length;
    kind = random.below(3);
    for (int axis = 0; axis < 3; axis++)
      step[axis] = 0;
    if (kind == 0)
      step[random.below(3)] = unit;
    else if (kind == 1) begin
      int skip;
      length = 0;
      while (2 * (length + 1) * (length + 1) <= unit * unit)
        length++;
      skip = random.below(3);
      for (int axis = 0; axis < 3; axis++)
        if (axis != skip)
          step[axis] = length;
    end
    else begin
      length = 0;
      while (3 * (length + 1) * (length + 1) <= unit * unit)
        length++;
      for (int axis = 0; axis < 3; axis++)
        step[axis] = length;
    end
    for (int axis = 0; axis < 3; axis++)
      if (random.chance(50))
        step[axis] = -step[axis];
  endfunction

  // Neighbours at `unit` of a candidate among the first `placed` points, at
  // most `limit` of them counted.
  function automatic int near_count(kdc_tb_sector sector, int placed, int x, int y, int z, int unit,
                                    int limit, output int last);
    int found;
    found = 0;
    last  = -1;
    for (int position = 0; position < placed && found < limit; position++) begin
      longint dx;
      longint dy;
      longint dz;
      dx = sector.coordinate(position, 0) - x;
      dy = sector.coordinate(position, 1) - y;
      dz = sector.coordinate(position, 2) - z;
      if (dx * dx + dy * dy + dz * dz <= longint'(unit) * unit) begin
        found++;
        last = position;
      end
    end
    return found;
  endfunction

  // Strands of points one step apart that branch from single points, so that
  // at radius `unit` most edges are bridges and most points cut vertices. A
  // few knots add points within reach of two or more. The sector's radius may
  // differ from `unit`.
  function automatic kdc_tb_sector make_strands(kdc_tb_random random, string name, int count,
                                                int unit, int radius, int min_size, int knot_percent);
    kdc_tb_sector sector;
    int           side;
    int           step [3];
    int           previous;
    sector   = new(name, count, radius, min_size);
    side     = unit * 3;
    while (longint'(side) * side * side < longint'(count) * unit * unit * unit * 8)
      side += unit;
    previous = -1;
    for (int position = 0; position < count; position++) begin
      bit placed;
      placed = 0;
      for (int attempt = 0; attempt < 40 && !placed; attempt++) begin
        int point [3];
        int anchor;
        int wanted;
        int kind;
        int last;
        kind   = position == 0 ? 0 : random.below(100);
        anchor = -1;
        wanted = 0;
        if (kind < 10)
          anchor = -1;
        else if (kind < 60) begin
          anchor = previous;
          wanted = 1;
        end
        else if (kind < 100 - knot_percent) begin
          anchor = random.below(position);
          wanted = 1;
        end
        else begin
          anchor = random.below(position);
          wanted = 2;
        end
        if (anchor < 0) begin
          for (int axis = 0; axis < 3; axis++)
            point[axis] = random.between(-side, side);
        end
        else begin
          step_vector(random, unit, step);
          for (int axis = 0; axis < 3; axis++)
            point[axis] = sector.coordinate(anchor, axis) + step[axis];
        end
        if (wanted == 2) begin
          if (near_count(sector, position, point[0], point[1], point[2], unit, 8, last) >= 2) begin
            sector.place(position, point[0], point[1], point[2]);
            placed = 1;
          end
        end
        else if (near_count(sector, position, point[0], point[1], point[2], unit, 2, last) == wanted)
          if (wanted == 0 || last == anchor) begin
            sector.place(position, point[0], point[1], point[2]);
            placed = 1;
          end
      end

      // a lone point far out when the region is crowded
      if (!placed) begin
        int last;
        for (int attempt = 0; attempt < 200 && !placed; attempt++) begin
          int point [3];
          for (int axis = 0; axis < 3; axis++)
            point[axis] = random.between(-30000, 30000);
          if (near_count(sector, position, point[0], point[1], point[2], unit + radius + 2, 1, last) == 0) begin
            sector.place(position, point[0], point[1], point[2]);
            placed = 1;
          end
        end
      end
      previous = position;
    end
    sector.shuffle(random);
    sector.number(random);
    sector.reference();
    return sector;
  endfunction

  // Small clusters of 2 to 5 points, isolated points and a few large
  // clusters, each in a cell of its own and interleaved in input order.
  function automatic kdc_tb_sector make_fragments(kdc_tb_random random, string name, int count,
                                                  int radius, int min_size, int large_count);
    kdc_tb_sector sector;
    int           position;
    int           pitch;
    int           cells;
    int           item;
    int           large_left;
    int           large_size;
    sector     = new(name, count, radius, min_size);
    pitch      = 12 * radius + 40;
    cells      = 1;
    while (cells * cells * cells < count)
      cells++;
    if (pitch * cells > 62000)
      pitch = 62000 / cells;
    large_left = large_count;
    large_size = count / 8;
    position   = 0;
    item       = 0;
    while (position < count) begin
      int centre [3];
      int members;
      int pick;
      int lattice;
      lattice = (item * 7919) % (cells * cells * cells);
      for (int axis = 0; axis < 3; axis++)
        centre[axis] = -31000 + pitch * (lattice / (axis == 0 ? 1 : axis == 1 ? cells : cells * cells)
                                            % cells);
      pick = random.below(100);
      if (large_left > 0 && pick < 8) begin
        members = large_size;
        large_left--;
      end
      else if (pick < 55)
        members = 1;
      else
        members = random.between(2, 5);
      if (members > count - position)
        members = count - position;

      // a strand or a knot inside the cell
      for (int member = 0; member < members; member++) begin
        int step [3];
        if (member == 0)
          sector.place(position, centre[0], centre[1], centre[2]);
        else begin
          int anchor;
          if (random.chance(60))
            anchor = position - 1;
          else
            anchor = position - 1 - random.below(member);
          step_vector(random, radius, step);
          if (members > 5)
            for (int axis = 0; axis < 3; axis++)
              step[axis] = step[axis] * random.between(2, 10) / 10;
          sector.place(position, sector.coordinate(anchor, 0) + step[0],
                       sector.coordinate(anchor, 1) + step[1], sector.coordinate(anchor, 2) + step[2]);
        end
        position++;
      end
      item++;
    end
    sector.number(random);
    sector.reference();
    return sector;
  endfunction

  // Isolated points and one pair, which comes last in input order and in the
  // tree, at the far corner of every axis.
  function automatic kdc_tb_sector make_lone_pair(kdc_tb_random random, string name, int count,
                                                  int radius, int min_size);
    kdc_tb_sector sector;
    sector = new(name, count, radius, min_size);
    place_isolated(sector, 0, count - 3, radius, -30000);
    sector.place(count - 2, 31000, 31000, 31000);
    sector.place(count - 1, 31000 + radius, 31000, 31000);
    sector.number(random);
    sector.reference();
    return sector;
  endfunction

endpackage
