// =============================================================================
// atpg.cpp  Stuck-at fault simulation and pattern set on the capture model
// =============================================================================

#include <algorithm>
#include <array>
#include <atomic>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <map>
#include <numeric>
#include <sstream>
#include <string>
#include <thread>
#include <unordered_map>
#include <vector>

using std::string;
using std::vector;
using Word = uint64_t;

[[noreturn]] static void fail(const string &message) {
  fprintf(stderr, "atpg: %s\n", message.c_str());
  exit(1);
}

// ---------------------------------------------------------------- values
// A signal holds two planes: one1 marks patterns where it is 1, one0 where
// it is 0. A pattern in neither plane is unknown (X).
struct Value {
  Word one1 = 0, one0 = 0;
  bool operator==(const Value &other) const { return one1 == other.one1 && one0 == other.one0; }
  bool operator!=(const Value &other) const { return !(*this == other); }
};

enum OpCode : uint8_t { OP_INPUT, OP_CONST0, OP_CONST1, OP_NOT, OP_AND, OP_OR, OP_XOR };

struct Op {
  OpCode code;
  uint8_t input;
};

struct CellType {
  string name;
  vector<string> inputs, outputs;
  vector<vector<Op>> programs;
  vector<bool> real_input;  // pin of a kit cell, so a fault site
  bool real_output = true;
};

static Value run_program(const vector<Op> &program, const Value *inputs) {
  Value stack[48];
  int top = 0;
  for (const Op &op : program) {
    switch (op.code) {
      case OP_INPUT: stack[top++] = inputs[op.input]; break;
      case OP_CONST0: stack[top++] = Value{0, ~Word(0)}; break;
      case OP_CONST1: stack[top++] = Value{~Word(0), 0}; break;
      case OP_NOT: std::swap(stack[top - 1].one1, stack[top - 1].one0); break;
      case OP_AND: {
        Value b = stack[--top], &a = stack[top - 1];
        a = Value{a.one1 & b.one1, a.one0 | b.one0};
        break;
      }
      case OP_OR: {
        Value b = stack[--top], &a = stack[top - 1];
        a = Value{a.one1 | b.one1, a.one0 & b.one0};
        break;
      }
      case OP_XOR: {
        Value b = stack[--top], &a = stack[top - 1];
        a = Value{(a.one1 & b.one0) | (a.one0 & b.one1), (a.one1 & b.one1) | (a.one0 & b.one0)};
        break;
      }
    }
  }
  return stack[0];
}

static vector<Op> parse_program(const string &text, int inputs) {
  vector<Op> program;
  std::istringstream words(text);
  string word;
  int depth = 0;
  while (words >> word) {
    if (word[0] == 'i') {
      int index = std::stoi(word.substr(1));
      if (index >= inputs) fail("program input out of range: " + text);
      program.push_back({OP_INPUT, uint8_t(index)});
      depth++;
    } else if (word == "c0") { program.push_back({OP_CONST0, 0}); depth++; }
    else if (word == "c1") { program.push_back({OP_CONST1, 0}); depth++; }
    else if (word == "not") program.push_back({OP_NOT, 0});
    else if (word == "and") { program.push_back({OP_AND, 0}); depth--; }
    else if (word == "or") { program.push_back({OP_OR, 0}); depth--; }
    else if (word == "xor") { program.push_back({OP_XOR, 0}); depth--; }
    else fail("unknown program word " + word);
    if (depth > 40 || depth < 1) fail("program stack out of range: " + text);
  }
  if (depth != 1) fail("unbalanced program: " + text);
  return program;
}

// ---------------------------------------------------------------- model
struct Cell {
  int type;
  string name;
  vector<int> inputs, outputs;
  int level = -1;
};

struct ScanFlop {
  string name;
  int chain, position, qn, capture_cell, next;
};

struct Chain {
  int index, length, in_bit, out_bit;
  vector<int> flops;  // by position, from scan_in
};

enum NetKind : uint8_t { NET_FREE, NET_INPUT, NET_STATE, NET_CONST, NET_UNKNOWN, NET_CELL };

struct Model {
  int nets = 0;
  vector<CellType> types;
  vector<Cell> cells;
  vector<ScanFlop> flops;
  vector<Chain> chains;
  vector<string> net_names;
  vector<int> net_loads;  // loads in the netlist, ports included
  vector<NetKind> net_kind;
  vector<int> net_driver;  // cell
  vector<vector<std::pair<int, int>>> fanout;  // (cell, input)
  vector<std::pair<string, int>> inputs;  // controllable ports
  vector<std::pair<string, int>> outputs;
  vector<std::pair<int, int>> constants;  // net, value
  int scan_enable = -1;
  vector<int> tie_nets;
  vector<int> unknown_nets;
  vector<int> sinks;
  vector<int> serial_nets;
  vector<std::pair<string, string>> serial_pins;
  struct Site { string name, class0, class1; };
  vector<Site> sites;
  vector<int> order;  // cells by level
  int levels = 0;
};

static int add_type(Model &model, CellType type) {
  model.types.push_back(std::move(type));
  return int(model.types.size()) - 1;
}

static Model read_model(const string &path) {
  std::ifstream file(path);
  if (!file) fail("cannot read " + path);
  Model model;
  std::map<string, int> type_index;
  string line;
  int gate_type = -1;
  std::map<int, int> capture_types;  // enables -> type
  while (std::getline(file, line)) {
    if (line.empty() || line[0] == '#') continue;
    std::istringstream words(line);
    string key;
    words >> key;
    if (key == "nets") {
      words >> model.nets;
      model.net_names.assign(model.nets, "");
      model.net_loads.assign(model.nets, 0);
      model.net_kind.assign(model.nets, NET_FREE);
      model.net_driver.assign(model.nets, -1);
    } else if (key == "type") {
      CellType type;
      int inputs, outputs;
      string word;
      words >> type.name >> inputs >> outputs;
      for (int index = 0; index < inputs; index++) { words >> word; type.inputs.push_back(word); }
      words >> word;
      for (int index = 0; index < outputs; index++) { words >> word; type.outputs.push_back(word); }
      for (int index = 0; index < outputs; index++) {
        if (!std::getline(file, line) || line.rfind("program ", 0) != 0) fail("missing program of " + type.name);
        type.programs.push_back(parse_program(line.substr(8), inputs));
      }
      type.real_input.assign(inputs, true);
      type_index[type.name] = add_type(model, type);
    } else if (key == "chain") {
      Chain chain;
      int number;
      words >> number >> chain.index >> chain.length >> chain.in_bit >> chain.out_bit;
      if (number != int(model.chains.size())) fail("chains out of order");
      chain.flops.assign(chain.length, -1);
      model.chains.push_back(chain);
    } else if (key == "site") {
      Model::Site site;
      words >> site.name >> site.class0 >> site.class1;
      model.sites.push_back(site);
    } else if (key == "serialnet") {
      int net;
      words >> net;
      model.serial_nets.push_back(net);
    } else if (key == "serialpin") {
      string instance, pin;
      words >> instance >> pin;
      model.serial_pins.push_back({instance, pin});
    } else if (key == "input" || key == "output") {
      string name;
      int net;
      words >> name >> net;
      (key == "input" ? model.inputs : model.outputs).push_back({name, net});
      if (key == "input") model.net_kind[net] = NET_INPUT;
    } else if (key == "const") {
      int net, value;
      string kind;
      string name;
      words >> net >> value >> kind >> name;
      model.constants.push_back({net, value});
      if (kind == "port" && name == "scan_en") model.scan_enable = net;
      model.net_kind[net] = NET_CONST;
      if (kind == "tie") model.tie_nets.push_back(net);
    } else if (key == "sink") {
      int net;
      words >> net;
      model.sinks.push_back(net);
    } else if (key == "xsource") {
      int net;
      words >> net;
      model.unknown_nets.push_back(net);
      model.net_kind[net] = NET_UNKNOWN;
    } else if (key == "cell" || key == "gate" || key == "scan") {
      Cell cell;
      string word;
      vector<int> extra;
      if (key == "cell") {
        words >> cell.type >> cell.name;
        while (words >> word && word != ":") cell.inputs.push_back(std::stoi(word));
        while (words >> word) cell.outputs.push_back(std::stoi(word));
        if (cell.inputs.size() != model.types[cell.type].inputs.size()) fail("pin count of " + cell.name);
      } else if (key == "gate") {
        if (gate_type < 0) {
          CellType type;
          type.name = "clock_gate_enable";
          type.inputs = {"ENA", "SE"};
          type.outputs = {"enable"};
          type.programs = {parse_program("i0 i1 or", 2)};
          type.real_input = {true, true};
          type.real_output = false;
          gate_type = add_type(model, type);
        }
        int enable_in, test_in, out;
        words >> cell.name >> enable_in >> test_in >> word >> out;
        cell.type = gate_type;
        cell.inputs = {enable_in, test_in};
        cell.outputs = {out};
      } else {
        ScanFlop flop;
        int d, se, si;
        words >> flop.name >> flop.chain >> flop.position >> flop.qn >> d >> se >> si >> word;
        while (words >> word) extra.push_back(std::stoi(word));
        int enables = int(extra.size());
        if (!capture_types.count(enables)) {
          // Next QN: the inverted mux when the clock gates pass, else the old QN
          CellType type;
          type.name = "capture_" + std::to_string(enables);
          type.inputs = {"D", "SE", "SI"};
          for (int index = 0; index < enables; index++) type.inputs.push_back("E" + std::to_string(index));
          type.inputs.push_back("QN");
          type.outputs = {"next"};
          string mux = "i1 i2 and i1 not i0 and or not";
          string program = mux;
          if (enables > 0) {
            string enable = "i3";
            for (int index = 1; index < enables; index++) enable += " i" + std::to_string(3 + index) + " and";
            string qn = "i" + std::to_string(3 + enables);
            program = enable + " " + mux + " and " + enable + " not " + qn + " and or";
            // An unknown enable leaves the flop unknown even where D equals
            // QN, as in the kit's flop model, whose output goes unknown when
            // D moves while the gated clock is unknown.
            program += " " + enable + " " + enable + " xor xor";
          }
          type.programs = {parse_program(program, int(type.inputs.size()))};
          type.real_input.assign(type.inputs.size(), false);
          type.real_input[0] = type.real_input[1] = type.real_input[2] = true;
          type.real_output = false;
          capture_types[enables] = add_type(model, type);
        }
        cell.type = capture_types[enables];
        cell.name = flop.name;
        cell.inputs = {d, se, si};
        for (int enable : extra) cell.inputs.push_back(enable);
        cell.inputs.push_back(flop.qn);
        flop.next = model.nets++;
        model.net_names.push_back(flop.name + "/next");
        model.net_loads.push_back(0);
        model.net_kind.push_back(NET_FREE);
        model.net_driver.push_back(-1);
        cell.outputs = {flop.next};
        flop.capture_cell = int(model.cells.size());
        if (flop.chain < 0 || flop.chain >= int(model.chains.size())) fail("flop on unknown chain " + flop.name);
        Chain &chain = model.chains[flop.chain];
        if (flop.position < 1 || flop.position > chain.length || chain.flops[flop.position - 1] >= 0)
          fail("bad chain position of " + flop.name);
        chain.flops[flop.position - 1] = int(model.flops.size());
        model.net_kind[flop.qn] = NET_STATE;
        model.flops.push_back(flop);
      }
      model.cells.push_back(cell);
    } else if (key == "net") {
      int index, loads;
      string name;
      words >> index >> loads >> name;
      if (index >= int(model.net_names.size())) fail("net index out of range");
      model.net_names[index] = name;
      model.net_loads[index] = loads;
    } else {
      fail("unparsed model line: " + line);
    }
  }
  for (const Chain &chain : model.chains)
    for (int flop : chain.flops)
      if (flop < 0) fail("chain " + std::to_string(chain.index) + " has an empty position");
  return model;
}

// Level the cells; a loop or a net with two drivers fails
static void level_model(Model &model) {
  model.fanout.assign(model.nets, {});
  for (int index = 0; index < int(model.cells.size()); index++) {
    Cell &cell = model.cells[index];
    for (int pin = 0; pin < int(cell.inputs.size()); pin++) model.fanout[cell.inputs[pin]].push_back({index, pin});
    for (int net : cell.outputs) {
      if (net < 0) continue;
      if (model.net_driver[net] >= 0 || (model.net_kind[net] != NET_FREE)) fail("net driven twice: " + model.net_names[net]);
      model.net_driver[net] = index;
      model.net_kind[net] = NET_CELL;
    }
  }
  vector<int> net_level(model.nets, -1), pending(model.cells.size(), 0);
  vector<int> ready;
  for (int net = 0; net < model.nets; net++)
    if (model.net_kind[net] != NET_CELL) net_level[net] = 0;
  for (int index = 0; index < int(model.cells.size()); index++) {
    for (int net : model.cells[index].inputs)
      if (net_level[net] < 0) pending[index]++;
    if (pending[index] == 0) ready.push_back(index);
  }
  size_t head = 0;
  while (head < ready.size()) {
    int index = ready[head++];
    Cell &cell = model.cells[index];
    int level = 0;
    for (int net : cell.inputs) level = std::max(level, net_level[net] + 1);
    cell.level = level;
    model.levels = std::max(model.levels, level + 1);
    for (int net : cell.outputs) {
      if (net < 0) continue;
      net_level[net] = level;
      for (auto [load, pin] : model.fanout[net])
        if (--pending[load] == 0) ready.push_back(load);
    }
  }
  if (ready.size() != model.cells.size())
    fail(std::to_string(model.cells.size() - ready.size()) + " cells on combinational loops");
  model.order = ready;
  std::stable_sort(model.order.begin(), model.order.end(),
                   [&](int a, int b) { return model.cells[a].level < model.cells[b].level; });
}

// ---------------------------------------------------------------- simulation
static void simulate(const Model &model, vector<Value> &values) {
  Value inputs[64];
  for (int index : model.order) {
    const Cell &cell = model.cells[index];
    const CellType &type = model.types[cell.type];
    for (size_t pin = 0; pin < cell.inputs.size(); pin++) inputs[pin] = values[cell.inputs[pin]];
    for (size_t out = 0; out < cell.outputs.size(); out++)
      if (cell.outputs[out] >= 0) values[cell.outputs[out]] = run_program(type.programs[out], inputs);
  }
}

struct Rng {
  uint64_t state;
  explicit Rng(uint64_t seed) : state(seed * 0x9E3779B97F4A7C15ull + 1) {}
  uint64_t next() {
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  }
};

// Sources of one block of 64 patterns: controllable ports, then flop QN
struct Block {
  vector<Word> inputs, states;
  Word valid = 0;
};

static void apply_block(const Model &model, const Block &block, vector<Value> &values) {
  std::fill(values.begin(), values.end(), Value{});
  for (auto [net, value] : model.constants) values[net] = value ? Value{~Word(0), 0} : Value{0, ~Word(0)};
  for (size_t index = 0; index < model.inputs.size(); index++) {
    Word bits = block.inputs[index];
    values[model.inputs[index].second] = Value{bits, ~bits};
  }
  for (size_t index = 0; index < model.flops.size(); index++) {
    Word bits = block.states[index];
    values[model.flops[index].qn] = Value{bits, ~bits};
  }
}

// ---------------------------------------------------------------- faults
enum Status : uint8_t {
  UNTRIED, DETECTED, CHAIN, SCAN_ENABLE, TIED, REDUNDANT, BLOCKED, UNUSED, MACRO_SHADOW, NO_TEST, NONSCAN, CLOCK_ONLY,
  UNDETECTED, STATUS_COUNT
};
static const char *status_name[STATUS_COUNT] = {
  "untried",
  "DT detected by capture",
  "DI detected by chain flush (serial path, clocks)",
  "DI scan enable at capture value, by implication",
  "UD tied to a constant in test mode",
  "UD redundant inside its cell",
  "UD blocked by constants",
  "UD unused (no load)",
  "AU observable only at macros or non-scan flops",
  "AU no test with macro data unknown (search)",
  "AU non-scan flop pins",
  "ND clock pins off the chains",
  "ND not detected (search aborted)"};

struct Fault {
  int net = -1;       // stem site, or -1
  int cell = -1, pin = -1;  // branch site
  int value = 0;
  int representative = -1;
  Status status = UNTRIED;
  bool modeled = true;
  bool unknown_always = true;  // good value never known at the site
  string name;
};

struct FaultSet {
  vector<Fault> faults;
  vector<int> parent;
  int find(int index) {
    while (parent[index] != index) index = parent[index] = parent[parent[index]];
    return index;
  }
  void join(int a, int b) {
    a = find(a);
    b = find(b);
    if (a != b) parent[std::max(a, b)] = std::min(a, b);
  }
};

static string pin_name(const Model &model, int cell, int pin) {
  return model.cells[cell].name + "/" + model.types[model.cells[cell].type].inputs[pin];
}

// Truth table of one output over all inputs, with input `forced` held at `value`
static vector<Word> truth_table(const CellType &type, int out, int forced, int value) {
  int inputs = int(type.inputs.size());
  size_t rows = size_t(1) << inputs;
  vector<Word> table((rows + 63) / 64, 0);
  Value pins[64];
  for (size_t base = 0; base < rows; base += 64) {
    for (int pin = 0; pin < inputs; pin++) {
      Word bits = 0;
      for (int bit = 0; bit < 64; bit++)
        if (((base + bit) >> pin) & 1) bits |= Word(1) << bit;
      if (pin == forced) bits = value ? ~Word(0) : 0;
      pins[pin] = Value{bits, ~bits};
    }
    Value result = run_program(type.programs[out], pins);
    Word mask = rows - base >= 64 ? ~Word(0) : ((Word(1) << (rows - base)) - 1);
    table[base / 64] = result.one1 & mask;
  }
  return table;
}

static void credit_scan_enable(const Model &model, FaultSet &set);

static FaultSet build_faults(Model &model, std::map<string, int> &counts) {
  FaultSet set;
  auto &faults = set.faults;
  vector<std::array<int, 2>> stem(model.nets, {-1, -1});
  std::map<std::pair<int, int>, std::array<int, 2>> branch;

  // Stems: logic outputs, flop QN and tie cells
  auto add_stem = [&](int net, const string &name) {
    for (int value = 0; value < 2; value++) {
      Fault fault;
      fault.net = net;
      fault.value = value;
      fault.name = name;
      stem[net][value] = int(faults.size());
      faults.push_back(fault);
    }
  };
  for (int index = 0; index < int(model.cells.size()); index++) {
    const Cell &cell = model.cells[index];
    const CellType &type = model.types[cell.type];
    if (!type.real_output) continue;
    for (size_t out = 0; out < cell.outputs.size(); out++) {
      string name = cell.name + "/" + type.outputs[out];
      if (cell.outputs[out] >= 0) add_stem(cell.outputs[out], name);
      else
        for (int value = 0; value < 2; value++) {
          Fault fault;
          fault.value = value;
          fault.modeled = false;
          fault.status = UNUSED;
          fault.name = name;
          faults.push_back(fault);
        }
    }
  }
  for (const ScanFlop &flop : model.flops) add_stem(flop.qn, flop.name + "/QN");
  for (int net : model.tie_nets) add_stem(net, model.net_names[net] + "/tie");

  // Branches: every real input pin
  for (int index = 0; index < int(model.cells.size()); index++) {
    const Cell &cell = model.cells[index];
    const CellType &type = model.types[cell.type];
    for (int pin = 0; pin < int(cell.inputs.size()); pin++) {
      if (!type.real_input[pin]) continue;
      for (int value = 0; value < 2; value++) {
        Fault fault;
        fault.cell = index;
        fault.pin = pin;
        fault.value = value;
        fault.name = pin_name(model, index, pin);
        branch[{index, pin}][value] = int(faults.size());
        faults.push_back(fault);
      }
    }
  }

  // Sites outside the logic model
  auto site_status = [](const string &name) {
    if (name == "chain") return CHAIN;
    if (name == "clock") return CLOCK_ONLY;
    if (name == "nonscan") return NONSCAN;
    if (name == "unused") return UNUSED;
    fail("unknown site class " + name);
  };
  for (const auto &site : model.sites)
    for (int value = 0; value < 2; value++) {
      Fault fault;
      fault.value = value;
      fault.modeled = false;
      fault.status = site_status(value ? site.class1 : site.class0);
      fault.name = site.name;
      faults.push_back(fault);
    }
  set.parent.resize(faults.size());
  std::iota(set.parent.begin(), set.parent.end(), 0);
  counts["uncollapsed"] = int(faults.size());

  // Chain flush credit for the serial path
  for (int net : model.serial_nets)
    for (int value = 0; value < 2; value++)
      if (stem[net][value] >= 0) faults[stem[net][value]].status = CHAIN;
  std::unordered_map<string, int> cell_by_name;
  for (int index = 0; index < int(model.cells.size()); index++) cell_by_name[model.cells[index].name] = index;
  for (const auto &[instance, pin] : model.serial_pins) {
    auto found = cell_by_name.find(instance);
    if (found == cell_by_name.end()) continue;
    const CellType &type = model.types[model.cells[found->second].type];
    auto where = std::find(type.inputs.begin(), type.inputs.end(), pin);
    if (where == type.inputs.end()) fail("serial pin " + instance + "/" + pin + " not in model");
    for (int value = 0; value < 2; value++) faults[branch[{found->second, int(where - type.inputs.begin())}][value]].status = CHAIN;
  }

  // Equivalence: a branch on a net with one load is its stem
  for (auto &[key, ids] : branch) {
    int net = model.cells[key.first].inputs[key.second];
    if (model.net_loads[net] == 1)
      for (int value = 0; value < 2; value++)
        if (stem[net][value] >= 0) set.join(ids[value], stem[net][value]);
  }

  // Equivalence inside a single-output cell, from its truth tables
  std::map<int, vector<std::array<int, 3>>> type_rules;  // (pin a, value a, pin b or -1 for output, value b)
  for (int index = 0; index < int(model.cells.size()); index++) {
    const Cell &cell = model.cells[index];
    const CellType &type = model.types[cell.type];
    if (type.outputs.size() != 1 || type.inputs.size() > 12) continue;
    if (!type_rules.count(cell.type)) {
      vector<std::array<int, 3>> rules;
      int inputs = int(type.inputs.size());
      vector<vector<Word>> tables(2 * inputs);
      for (int pin = 0; pin < inputs; pin++)
        for (int value = 0; value < 2; value++) tables[2 * pin + value] = truth_table(type, 0, pin, value);
      vector<Word> zero(tables[0].size(), 0), one(tables[0].size(), 0);
      size_t rows = size_t(1) << inputs;
      for (size_t row = 0; row < rows; row++) one[row / 64] |= Word(1) << (row % 64);
      for (int a = 0; a < 2 * inputs; a++) {
        if (!type.real_input[a / 2]) continue;
        if (tables[a] == zero) rules.push_back({a, -1, 0});
        else if (tables[a] == one) rules.push_back({a, -1, 1});
        for (int b = a + 1; b < 2 * inputs; b++)
          if (type.real_input[b / 2] && b / 2 != a / 2 && tables[a] == tables[b]) rules.push_back({a, b, 0});
      }
      type_rules[cell.type] = rules;
    }
    for (const auto &rule : type_rules[cell.type]) {
      int a = branch[{index, rule[0] / 2}][rule[0] % 2];
      if (rule[1] < 0) {
        if (type.real_output && cell.outputs[0] >= 0) set.join(a, stem[cell.outputs[0]][rule[2]]);
      } else {
        set.join(a, branch[{index, rule[1] / 2}][rule[1] % 2]);
      }
    }
  }
  for (size_t index = 0; index < faults.size(); index++) faults[index].representative = set.find(int(index));

  // A class takes the strongest status of its members
  credit_scan_enable(model, set);
  for (size_t index = 0; index < faults.size(); index++) {
    Fault &member = faults[index];
    Fault &head = faults[member.representative];
    if (member.status == CHAIN || (member.status == SCAN_ENABLE && head.status != CHAIN)) head.status = member.status;
  }
  int classes = 0;
  for (size_t index = 0; index < faults.size(); index++)
    if (faults[index].representative == int(index)) classes++;
  counts["collapsed"] = classes;
  return set;
}

// ---------------------------------------------------------------- proofs
// Constants reach nets with every free source unknown; a net that still
// holds a value holds it in every capture.
// scan_en: 0 for capture, 1 for shift, -1 for either.
static vector<Value> constant_values(const Model &model, int scan_enable) {
  vector<Value> values(model.nets);
  for (auto [net, value] : model.constants) {
    if (net == model.scan_enable) value = scan_enable;
    if (value >= 0) values[net] = value ? Value{~Word(0), 0} : Value{0, ~Word(0)};
  }
  simulate(model, values);
  return values;
}

static int known_bit(const Value &value) {
  if (value.one1 & 1) return 1;
  if (value.one0 & 1) return 0;
  return -1;
}

// Faults that hold the scan-enable tree at its capture value reach the SE
// pin of a scan flop, which then loads D in place of SI during shift.
static void credit_scan_enable(const Model &model, FaultSet &set) {
  vector<Value> capture = constant_values(model, 0), shift = constant_values(model, 1);
  vector<char> follows(model.nets, 0), reaches(model.nets, 0);
  for (int net = 0; net < model.nets; net++) {
    int a = known_bit(capture[net]), b = known_bit(shift[net]);
    follows[net] = a >= 0 && b >= 0 && a != b;
  }
  for (const ScanFlop &flop : model.flops) {
    int net = model.cells[flop.capture_cell].inputs[1];
    if (follows[net]) reaches[net] = 1;
  }
  for (auto it = model.order.rbegin(); it != model.order.rend(); ++it) {
    const Cell &cell = model.cells[*it];
    bool any = false;
    for (int net : cell.outputs)
      if (net >= 0 && follows[net] && reaches[net]) any = true;
    if (any)
      for (int net : cell.inputs)
        if (follows[net]) reaches[net] = 1;
  }
  for (auto &fault : set.faults) {
    if (!fault.modeled) continue;
    int net = fault.net >= 0 ? fault.net : model.cells[fault.cell].inputs[fault.pin];
    if (!follows[net] || known_bit(capture[net]) != fault.value) continue;
    bool scan_pin = fault.net < 0 && model.types[model.cells[fault.cell].type].name.rfind("capture_", 0) == 0 && fault.pin == 1;
    bool feeds = fault.net >= 0 ? reaches[net] : scan_pin;
    if (!feeds && fault.net < 0) {
      const Cell &cell = model.cells[fault.cell];
      for (int out : cell.outputs)
        if (out >= 0 && reaches[out] && follows[out]) feeds = true;
    }
    if (feeds && fault.status == UNTRIED) fault.status = SCAN_ENABLE;
  }
}

// Observable nets and pins under the constants: `targets` marks the nets
// that are observed.
static void observability(const Model &model, const vector<Value> &constants, const vector<char> &targets,
                          vector<char> &net_observed, vector<vector<char>> &pin_observed) {
  net_observed = targets;
  pin_observed.assign(model.cells.size(), {});
  Value pins[64];
  for (auto it = model.order.rbegin(); it != model.order.rend(); ++it) {
    int index = *it;
    const Cell &cell = model.cells[index];
    const CellType &type = model.types[cell.type];
    int inputs = int(cell.inputs.size());
    pin_observed[index].assign(inputs, 0);
    vector<int> live_outputs;
    for (size_t out = 0; out < cell.outputs.size(); out++)
      if (cell.outputs[out] >= 0 && net_observed[cell.outputs[out]]) live_outputs.push_back(int(out));
    if (live_outputs.empty()) continue;
    vector<int> free_pins;
    for (int pin = 0; pin < inputs; pin++) {
      const Value &value = constants[cell.inputs[pin]];
      if (!(value.one1 & 1) && !(value.one0 & 1)) free_pins.push_back(pin);
    }
    if (free_pins.size() > 16) {
      for (int pin = 0; pin < inputs; pin++) pin_observed[index][pin] = 1;
    } else {
      size_t rows = size_t(1) << free_pins.size();
      for (int pin : free_pins) {
        bool sensitive = false;
        for (size_t base = 0; base < rows && !sensitive; base += 64) {
          for (int side = 0; side < 2 && !sensitive; side++) {
            for (int other = 0; other < inputs; other++) pins[other] = constants[cell.inputs[other]];
            for (size_t slot = 0; slot < free_pins.size(); slot++) {
              Word bits = 0;
              for (int bit = 0; bit < 64; bit++)
                if (((base + bit) >> slot) & 1) bits |= Word(1) << bit;
              pins[free_pins[slot]] = Value{bits, ~bits};
            }
            Value low[64], high[64];
            std::copy(pins, pins + inputs, low);
            std::copy(pins, pins + inputs, high);
            low[pin] = Value{0, ~Word(0)};
            high[pin] = Value{~Word(0), 0};
            Word mask = rows - base >= 64 ? ~Word(0) : ((Word(1) << (rows - base)) - 1);
            for (int out : live_outputs) {
              Value a = run_program(type.programs[out], low), b = run_program(type.programs[out], high);
              if (((a.one1 ^ b.one1) | (a.one0 ^ b.one0)) & mask) sensitive = true;
            }
          }
        }
        pin_observed[index][pin] = sensitive;
      }
    }
    for (int pin = 0; pin < inputs; pin++)
      if (pin_observed[index][pin]) net_observed[cell.inputs[pin]] = 1;
  }
}

// A pin fault that leaves every output of its cell unchanged, over all
// values of the cell's distinct free input nets, cannot be detected.
static bool pin_matters(const Model &model, const vector<Value> &constants, const Fault &fault) {
  const Cell &cell = model.cells[fault.cell];
  const CellType &type = model.types[cell.type];
  vector<int> free_nets;
  for (int net : cell.inputs) {
    const Value &value = constants[net];
    if (!((value.one1 | value.one0) & 1) && std::find(free_nets.begin(), free_nets.end(), net) == free_nets.end())
      free_nets.push_back(net);
  }
  if (free_nets.size() > 14) return true;
  size_t rows = size_t(1) << free_nets.size();
  Value pins[64];
  for (size_t base = 0; base < rows; base += 64) {
    for (size_t pin = 0; pin < cell.inputs.size(); pin++) {
      int net = cell.inputs[pin];
      auto slot = std::find(free_nets.begin(), free_nets.end(), net);
      if (slot == free_nets.end()) {
        pins[pin] = constants[net];
        continue;
      }
      Word bits = 0;
      for (int bit = 0; bit < 64; bit++)
        if (((base + bit) >> (slot - free_nets.begin())) & 1) bits |= Word(1) << bit;
      pins[pin] = Value{bits, ~bits};
    }
    Value forced[64];
    std::copy(pins, pins + cell.inputs.size(), forced);
    forced[fault.pin] = fault.value ? Value{~Word(0), 0} : Value{0, ~Word(0)};
    Word mask = rows - base >= 64 ? ~Word(0) : ((Word(1) << (rows - base)) - 1);
    for (size_t out = 0; out < cell.outputs.size(); out++) {
      if (cell.outputs[out] < 0) continue;
      Value a = run_program(type.programs[out], pins), b = run_program(type.programs[out], forced);
      if (((a.one1 ^ b.one1) | (a.one0 ^ b.one0)) & mask) return true;
    }
  }
  return false;
}

static void classify_static(Model &model, FaultSet &set, const vector<Value> &constants) {
  vector<char> observe(model.nets, 0), observe_wide;
  for (auto &[name, net] : model.outputs) observe[net] = 1;
  for (const ScanFlop &flop : model.flops) observe[flop.next] = 1;
  observe_wide = observe;
  for (int net : model.sinks) observe_wide[net] = 1;
  vector<char> strict_net, wide_net;
  vector<vector<char>> strict_pin, wide_pin;
  observability(model, constants, observe, strict_net, strict_pin);
  observability(model, constants, observe_wide, wide_net, wide_pin);
  for (size_t index = 0; index < set.faults.size(); index++) {
    Fault &fault = set.faults[index];
    if (!fault.modeled || fault.representative != int(index) || fault.status != UNTRIED) continue;
    int net = fault.net >= 0 ? fault.net : model.cells[fault.cell].inputs[fault.pin];
    const Value &constant = constants[net];
    bool known = (constant.one1 | constant.one0) & 1;
    if (known && ((constant.one1 & 1) == Word(fault.value))) { fault.status = TIED; continue; }
    if (fault.net < 0 && !pin_matters(model, constants, fault)) { fault.status = REDUNDANT; continue; }
    bool strict = fault.net >= 0 ? strict_net[net] : strict_pin[fault.cell][fault.pin];
    bool wide = fault.net >= 0 ? wide_net[net] : wide_pin[fault.cell][fault.pin];
    if (!wide) {
      bool loaded = model.net_loads[net] > 0;
      fault.status = (fault.net >= 0 && !loaded) ? UNUSED : BLOCKED;
    } else if (!strict) {
      fault.status = MACRO_SHADOW;
    }
  }
}

// ---------------------------------------------------------------- fault simulation
struct Simulator {
  const Model &model;
  vector<Value> faulty;
  vector<int> touched;
  vector<char> is_touched, queued;
  vector<vector<int>> buckets;
  vector<char> observed;

  explicit Simulator(const Model &model_, const vector<char> &observed_)
      : model(model_), faulty(model_.nets), is_touched(model_.nets, 0), queued(model_.cells.size(), 0),
        buckets(model_.levels), observed(observed_) {}

  void schedule_fanout(int net) {
    for (auto [load, pin] : model.fanout[net])
      if (!queued[load]) {
        queued[load] = 1;
        buckets[model.cells[load].level].push_back(load);
      }
  }

  void set_net(int net, const Value &value, const vector<Value> &good) {
    if (!is_touched[net]) {
      is_touched[net] = 1;
      touched.push_back(net);
      faulty[net] = good[net];
    }
    faulty[net] = value;
  }

  // Patterns of the block in which the fault reaches an observed net
  Word run(const Fault &fault, const vector<Value> &good, Word valid) {
    int start_level = 0;
    if (fault.net >= 0) {
      const Value &value = good[fault.net];
      Word active = fault.value ? value.one0 : value.one1;
      if (!(active & valid)) return 0;
      set_net(fault.net, fault.value ? Value{~Word(0), 0} : Value{0, ~Word(0)}, good);
      schedule_fanout(fault.net);
    } else {
      const Value &value = good[model.cells[fault.cell].inputs[fault.pin]];
      Word active = fault.value ? value.one0 : value.one1;
      if (!(active & valid)) return 0;
      queued[fault.cell] = 1;
      start_level = model.cells[fault.cell].level;
      buckets[start_level].push_back(fault.cell);
    }
    Value pins[64];
    for (int level = start_level; level < model.levels; level++) {
      auto &bucket = buckets[level];
      for (size_t slot = 0; slot < bucket.size(); slot++) {
        int index = bucket[slot];
        queued[index] = 0;
        const Cell &cell = model.cells[index];
        const CellType &type = model.types[cell.type];
        for (size_t pin = 0; pin < cell.inputs.size(); pin++) {
          int net = cell.inputs[pin];
          pins[pin] = is_touched[net] ? faulty[net] : good[net];
        }
        if (index == fault.cell) pins[fault.pin] = fault.value ? Value{~Word(0), 0} : Value{0, ~Word(0)};
        for (size_t out = 0; out < cell.outputs.size(); out++) {
          int net = cell.outputs[out];
          if (net < 0) continue;
          Value result = run_program(type.programs[out], pins);
          if (fault.net == net) continue;
          const Value &current = is_touched[net] ? faulty[net] : good[net];
          if (result != current) {
            set_net(net, result, good);
            schedule_fanout(net);
          }
        }
      }
      bucket.clear();
    }
    Word detected = 0;
    for (int net : touched) {
      if (observed[net]) {
        const Value &g = good[net], &f = faulty[net];
        detected |= ((g.one1 & f.one0) | (g.one0 & f.one1));
      }
      is_touched[net] = 0;
    }
    touched.clear();
    return detected & valid;
  }
};

// ---------------------------------------------------------------- deterministic patterns
// PODEM on one fault at a time. Every value carries the good machine in bit 0
// and the faulty machine in bit 1.
constexpr int HARD = 1 << 28;

static int lane(const Value &value, int bit) {
  if ((value.one1 >> bit) & 1) return 1;
  if ((value.one0 >> bit) & 1) return 0;
  return 2;
}

static Value both(int value) {
  if (value == 2) return Value{};
  return value ? Value{3, 0} : Value{0, 3};
}

static void force_lane(Value &value, int bit, int to) {
  Word mask = Word(1) << bit;
  value.one1 &= ~mask;
  value.one0 &= ~mask;
  if (to == 1) value.one1 |= mask;
  if (to == 0) value.one0 |= mask;
}

// Controllability (SCOAP style) and the distance to an observed net
struct Guidance {
  vector<int> cc0, cc1, distance;
  vector<int> source_of;
};

static Guidance guidance(const Model &model, const vector<Value> &constants, const vector<char> &observed) {
  Guidance guide;
  guide.cc0.assign(model.nets, HARD);
  guide.cc1.assign(model.nets, HARD);
  guide.source_of.assign(model.nets, -1);
  int source = 0;
  for (auto &[name, net] : model.inputs) {
    guide.cc0[net] = guide.cc1[net] = 1;
    guide.source_of[net] = source++;
  }
  for (const ScanFlop &flop : model.flops) {
    guide.cc0[flop.qn] = guide.cc1[flop.qn] = 1;
    guide.source_of[flop.qn] = source++;
  }
  for (int net = 0; net < model.nets; net++) {
    int value = lane(constants[net], 0);
    if (model.net_kind[net] == NET_CONST && value != 2) (value ? guide.cc1 : guide.cc0)[net] = 0;
  }
  // Rows over the inputs that can be set; an input that can take neither
  // value stays unknown, as macro read data does.
  Value pins[64];
  for (int index : model.order) {
    const Cell &cell = model.cells[index];
    const CellType &type = model.types[cell.type];
    vector<int> settable;
    for (int pin = 0; pin < int(cell.inputs.size()); pin++) {
      int net = cell.inputs[pin];
      if (guide.cc0[net] < HARD || guide.cc1[net] < HARD) settable.push_back(pin);
      pins[pin] = Value{};
    }
    if (settable.size() > 12) {
      for (int net : cell.outputs)
        if (net >= 0) guide.cc0[net] = guide.cc1[net] = 1;
      continue;
    }
    size_t rows = size_t(1) << settable.size();
    for (size_t row = 0; row < rows; row++) {
      long cost = 1;
      for (size_t slot = 0; slot < settable.size(); slot++) {
        int net = cell.inputs[settable[slot]];
        int bit = (row >> slot) & 1;
        cost += bit ? guide.cc1[net] : guide.cc0[net];
        pins[settable[slot]] = both(bit);
      }
      if (cost >= HARD) continue;
      for (size_t out = 0; out < cell.outputs.size(); out++) {
        int net = cell.outputs[out];
        if (net < 0) continue;
        int result = lane(run_program(type.programs[out], pins), 0);
        if (result == 2) continue;
        int &target = result ? guide.cc1[net] : guide.cc0[net];
        target = int(std::min<long>(target, cost));
      }
    }
  }
  guide.distance.assign(model.nets, HARD);
  for (int net = 0; net < model.nets; net++)
    if (observed[net]) guide.distance[net] = 0;
  for (auto it = model.order.rbegin(); it != model.order.rend(); ++it) {
    const Cell &cell = model.cells[*it];
    int best = HARD;
    for (int net : cell.outputs)
      if (net >= 0) best = std::min(best, guide.distance[net]);
    if (best < HARD)
      for (int net : cell.inputs) guide.distance[net] = std::min(guide.distance[net], best + 1);
  }
  return guide;
}

enum SearchResult { FOUND, EXHAUSTED, ABORTED };

struct Podem {
  const Model &model;
  const Guidance &guide;
  const vector<Value> &base;
  const vector<char> &observed;
  vector<Value> values;
  vector<char> queued, in_d;
  vector<int> stamp;
  int stamp_id = 0;
  vector<vector<int>> buckets;
  vector<int> d_nets;
  const Fault *fault = nullptr;
  int backtracks = 0;
  bool guessed = false;  // a backtrace failed without proof
  bool deep_failure = false;
  vector<std::pair<int, int>> candidates;

  Podem(const Model &model_, const Guidance &guide_, const vector<Value> &base_, const vector<char> &observed_)
      : model(model_), guide(guide_), base(base_), observed(observed_), values(model_.nets),
        queued(model_.cells.size(), 0), in_d(model_.nets, 0), stamp(model_.nets, 0), buckets(model_.levels) {}

  bool is_d(int net) const {
    int good = lane(values[net], 0), bad = lane(values[net], 1);
    return good != 2 && bad != 2 && good != bad;
  }

  void note(int net) {
    if (!in_d[net] && is_d(net)) {
      in_d[net] = 1;
      d_nets.push_back(net);
    }
  }

  void evaluate(int index, Value *outputs) {
    const Cell &cell = model.cells[index];
    const CellType &type = model.types[cell.type];
    Value pins[64];
    for (size_t pin = 0; pin < cell.inputs.size(); pin++) pins[pin] = values[cell.inputs[pin]];
    if (index == fault->cell) force_lane(pins[fault->pin], 1, fault->value);
    for (size_t out = 0; out < cell.outputs.size(); out++) {
      Value result = run_program(type.programs[out], pins);
      result.one1 &= 3;
      result.one0 &= 3;
      if (cell.outputs[out] >= 0 && cell.outputs[out] == fault->net) force_lane(result, 1, fault->value);
      outputs[out] = result;
    }
  }

  void schedule(int net) {
    for (auto [load, pin] : model.fanout[net])
      if (!queued[load]) {
        queued[load] = 1;
        buckets[model.cells[load].level].push_back(load);
      }
  }

  void propagate(int from_level) {
    Value outputs[8];
    for (int level = from_level; level < model.levels; level++) {
      auto &bucket = buckets[level];
      for (size_t slot = 0; slot < bucket.size(); slot++) {
        int index = bucket[slot];
        queued[index] = 0;
        evaluate(index, outputs);
        const Cell &cell = model.cells[index];
        for (size_t out = 0; out < cell.outputs.size(); out++) {
          int net = cell.outputs[out];
          if (net < 0 || values[net] == outputs[out]) continue;
          values[net] = outputs[out];
          note(net);
          schedule(net);
        }
      }
      bucket.clear();
    }
  }

  void assign(int net, int value) {
    Value next = both(value);
    if (net == fault->net) force_lane(next, 1, fault->value);
    values[net] = next;
    note(net);
    schedule(net);
    propagate(0);
  }

  int site_net() const { return fault->net >= 0 ? fault->net : model.cells[fault->cell].inputs[fault->pin]; }

  bool detected() {
    for (int net : d_nets)
      if (observed[net] && is_d(net)) return true;
    return false;
  }

  bool x_path(int index) {
    stamp_id++;
    vector<int> stack;
    for (int net : model.cells[index].outputs)
      if (net >= 0) stack.push_back(net);
    while (!stack.empty()) {
      int net = stack.back();
      stack.pop_back();
      if (stamp[net] == stamp_id) continue;
      stamp[net] = stamp_id;
      if (lane(values[net], 0) != 2 && lane(values[net], 1) != 2 && !is_d(net)) continue;
      // A net that no assignment makes known in the good machine carries no D
      if (guide.cc0[net] >= HARD && guide.cc1[net] >= HARD) continue;
      if (observed[net]) return true;
      for (auto [load, pin] : model.fanout[net])
        for (int out : model.cells[load].outputs)
          if (out >= 0 && stamp[out] != stamp_id) stack.push_back(out);
    }
    return false;
  }

  // Objectives, best first: nets and the values they should take
  void objectives(vector<std::pair<int, int>> &list) {
    list.clear();
    int site = site_net();
    int good = lane(values[site], 0);
    if (good == fault->value) return;
    if (good == 2) {
      list.push_back({site, !fault->value});
      return;
    }
    vector<int> frontier;
    auto consider = [&](int index) {
      const Cell &cell = model.cells[index];
      bool open = false;
      for (int out : cell.outputs)
        if (out >= 0 && (lane(values[out], 0) == 2 || lane(values[out], 1) == 2)) open = true;
      if (open) frontier.push_back(index);
    };
    std::unordered_map<int, char> seen;
    if (fault->cell >= 0) {
      seen[fault->cell] = 1;
      consider(fault->cell);
    }
    for (int d : d_nets) {
      if (!is_d(d)) continue;
      for (auto [load, pin] : model.fanout[d])
        if (!seen.count(load)) {
          seen[load] = 1;
          consider(load);
        }
    }
    auto distance = [&](int index) {
      int best = HARD;
      for (int net : model.cells[index].outputs)
        if (net >= 0) best = std::min(best, guide.distance[net]);
      return best;
    };
    std::sort(frontier.begin(), frontier.end(), [&](int a, int b) { return distance(a) < distance(b); });
    Value outputs[8];
    vector<std::pair<int, int>> later;
    for (int index : frontier) {
      if (!x_path(index)) continue;
      const Cell &cell = model.cells[index];
      for (size_t pin = 0; pin < cell.inputs.size(); pin++) {
        int input = cell.inputs[pin];
        if (lane(values[input], 0) != 2) {
          // Known in the good machine only: no objective reaches it, so a
          // failure from here on proves nothing
          if (lane(values[input], 1) == 2) guessed = true;
          continue;
        }
        if (guide.source_of[input] < 0 && model.net_kind[input] != NET_CELL) continue;
        for (int choice = 0; choice < 2; choice++) {
          if ((choice ? guide.cc1 : guide.cc0)[input] >= HARD) continue;
          Value saved = values[input];
          values[input] = both(choice);
          evaluate(index, outputs);
          values[input] = saved;
          bool propagates = false, open = false;
          for (size_t out = 0; out < cell.outputs.size(); out++) {
            if (cell.outputs[out] < 0) continue;
            int good_out = lane(outputs[out], 0), bad_out = lane(outputs[out], 1);
            if (good_out != 2 && bad_out != 2 && good_out != bad_out) propagates = true;
            if (good_out == 2 || bad_out == 2) open = true;
          }
          if (propagates) list.push_back({input, choice});
          else if (open) later.push_back({input, choice});
        }
      }
    }
    list.insert(list.end(), later.begin(), later.end());
  }

  // Walk the objective back to a controllable source
  bool backtrace(int &net, int &value) {
    for (int steps = 0; steps < 10000; steps++) {
      if (steps > 0 && guide.source_of[net] < 0 && model.net_kind[net] != NET_CELL) deep_failure = true;
      if (guide.source_of[net] >= 0) return lane(values[net], 0) == 2;
      if (model.net_kind[net] != NET_CELL) return false;
      int index = model.net_driver[net];
      const Cell &cell = model.cells[index];
      const CellType &type = model.types[cell.type];
      int out = int(std::find(cell.outputs.begin(), cell.outputs.end(), net) - cell.outputs.begin());
      vector<int> open;
      for (size_t pin = 0; pin < cell.inputs.size(); pin++)
        if (lane(values[cell.inputs[pin]], 0) == 2) open.push_back(int(pin));
      if (open.empty() || open.size() > 12) {
        deep_failure = true;
        return false;
      }
      Value pins[64];
      for (size_t pin = 0; pin < cell.inputs.size(); pin++) pins[pin] = values[cell.inputs[pin]];
      int best_pin = -1, best_value = 0, best_cost = HARD;
      // One input that sets the output alone, the cheapest
      for (int pin : open)
        for (int choice = 0; choice < 2; choice++) {
          Value saved = pins[pin];
          pins[pin] = both(choice);
          int result = lane(run_program(type.programs[out], pins), 0);
          pins[pin] = saved;
          int cost = choice ? guide.cc1[cell.inputs[pin]] : guide.cc0[cell.inputs[pin]];
          if (result == value && cost < best_cost) {
            best_cost = cost;
            best_pin = pin;
            best_value = choice;
          }
        }
      if (best_pin < 0) {
        // Else the hardest input of the cheapest completion that gives the value
        open.erase(std::remove_if(open.begin(), open.end(), [&](int pin) {
                     return guide.cc0[cell.inputs[pin]] >= HARD && guide.cc1[cell.inputs[pin]] >= HARD;
                   }), open.end());
        size_t rows = size_t(1) << open.size();
        long cheapest = HARD;
        size_t cheapest_row = 0;
        for (size_t row = 0; row < rows; row++) {
          for (size_t slot = 0; slot < open.size(); slot++) pins[open[slot]] = both((row >> slot) & 1);
          if (lane(run_program(type.programs[out], pins), 0) != value) continue;
          long cost = 0;
          for (size_t slot = 0; slot < open.size(); slot++)
            cost += ((row >> slot) & 1) ? guide.cc1[cell.inputs[open[slot]]] : guide.cc0[cell.inputs[open[slot]]];
          if (cost < cheapest) {
            cheapest = cost;
            cheapest_row = row;
          }
        }
        if (cheapest >= HARD) {
          if (steps > 0) deep_failure = true;
          return false;
        }
        int hardest = -1;
        for (size_t slot = 0; slot < open.size(); slot++) {
          int choice = (cheapest_row >> slot) & 1;
          int cost = choice ? guide.cc1[cell.inputs[open[slot]]] : guide.cc0[cell.inputs[open[slot]]];
          if (cost > hardest) {
            hardest = cost;
            best_pin = open[slot];
            best_value = choice;
          }
        }
      }
      net = cell.inputs[best_pin];
      value = best_value;
    }
    deep_failure = true;
    return false;
  }

  SearchResult run(const Fault &target, int limit) {
    fault = &target;
    values = base;
    for (int net : d_nets) in_d[net] = 0;
    d_nets.clear();
    backtracks = 0;
    guessed = false;
    if (target.net >= 0) {
      force_lane(values[target.net], 1, target.value);
      note(target.net);
      schedule(target.net);
      propagate(0);
    } else {
      queued[target.cell] = 1;
      buckets[model.cells[target.cell].level].push_back(target.cell);
      propagate(model.cells[target.cell].level);
    }
    struct Decision { int net, value; bool flipped; };
    vector<Decision> decisions;
    while (true) {
      if (detected()) return FOUND;
      objectives(candidates);
      bool placed = false;
      for (auto [net, value] : candidates) {
        deep_failure = false;
        if (backtrace(net, value)) {
          decisions.push_back({net, value, false});
          assign(net, value);
          placed = true;
          break;
        }
        if (deep_failure) guessed = true;
      }
      if (placed) continue;
      while (!decisions.empty() && decisions.back().flipped) {
        assign(decisions.back().net, 2);
        decisions.pop_back();
      }
      if (decisions.empty()) return guessed ? ABORTED : EXHAUSTED;
      if (++backtracks > limit) return ABORTED;
      decisions.back().flipped = true;
      decisions.back().value ^= 1;
      assign(decisions.back().net, decisions.back().value);
    }
  }
};

// ---------------------------------------------------------------- main
struct Options {
  string model, out;
  int patterns = 16384, threads = 4, seed = 1, idle_blocks = 32, backtracks = 64, retry = 16, check_blocks = 16;
};

int main(int argc, char **argv) {
  Options options;
  for (int index = 1; index < argc; index++) {
    string arg = argv[index];
    auto next = [&]() -> string {
      if (index + 1 >= argc) fail("missing value of " + arg);
      return argv[++index];
    };
    if (arg == "--model") options.model = next();
    else if (arg == "--out") options.out = next();
    else if (arg == "--patterns") options.patterns = std::stoi(next());
    else if (arg == "--threads") options.threads = std::stoi(next());
    else if (arg == "--seed") options.seed = std::stoi(next());
    else if (arg == "--idle-blocks") options.idle_blocks = std::stoi(next());
    else if (arg == "--backtracks") options.backtracks = std::stoi(next());
    else if (arg == "--check-blocks") options.check_blocks = std::stoi(next());
    else if (arg == "--retry") options.retry = std::stoi(next());
    else fail("unknown option " + arg);
  }
  if (options.model.empty() || options.out.empty()) fail("usage: atpg --model MODEL --out FOLDER [--patterns N] [--threads N] [--seed N]");
  auto started = std::chrono::steady_clock::now();
  auto seconds = [&]() { return std::chrono::duration<double>(std::chrono::steady_clock::now() - started).count(); };

  Model model = read_model(options.model);
  level_model(model);
  fprintf(stderr, "atpg: %zu cells, %zu flops, %d levels, read in %.1f s\n", model.cells.size(), model.flops.size(),
          model.levels, seconds());

  std::map<string, int> counts;
  FaultSet set = build_faults(model, counts);
  vector<Value> constants = constant_values(model, -1);
  classify_static(model, set, constants);

  vector<int> targets;
  for (size_t index = 0; index < set.faults.size(); index++)
    if (set.faults[index].modeled && set.faults[index].representative == int(index) && set.faults[index].status == UNTRIED)
      targets.push_back(int(index));
  fprintf(stderr, "atpg: %d faults, %d classes, %zu to simulate\n", counts["uncollapsed"], counts["collapsed"], targets.size());

  vector<char> observed(model.nets, 0);
  for (auto &[name, net] : model.outputs) observed[net] = 1;
  for (const ScanFlop &flop : model.flops) observed[flop.next] = 1;

  // Random patterns with fault dropping
  Rng rng(options.seed);
  vector<Block> kept;
  vector<Value> good(model.nets);
  int simulated = 0, idle = 0;
  int threads = std::max(1, options.threads);
  vector<Simulator> simulators;
  for (int thread = 0; thread < threads; thread++) simulators.emplace_back(model, observed);
  vector<char> alive(set.faults.size(), 0);
  for (int fault : targets) alive[fault] = 1;

  vector<int> hit_faults;
  auto fault_simulate = [&](const Block &block, vector<Word> &first_hits) {
    apply_block(model, block, good);
    simulate(model, good);
    for (int fault : targets) {
      if (!alive[fault]) continue;
      Fault &entry = set.faults[fault];
      int net = entry.net >= 0 ? entry.net : model.cells[entry.cell].inputs[entry.pin];
      if ((good[net].one1 | good[net].one0) & block.valid) entry.unknown_always = false;
    }
    vector<int> live;
    for (int fault : targets)
      if (alive[fault]) live.push_back(fault);
    vector<std::thread> workers;
    vector<vector<std::pair<int, Word>>> hits(threads);
    std::atomic<size_t> cursor{0};
    for (int thread = 0; thread < threads; thread++)
      workers.emplace_back([&, thread]() {
        while (true) {
          size_t start = cursor.fetch_add(256);
          if (start >= live.size()) break;
          size_t end = std::min(live.size(), start + 256);
          for (size_t slot = start; slot < end; slot++) {
            Word detected = simulators[thread].run(set.faults[live[slot]], good, block.valid);
            if (detected) hits[thread].push_back({live[slot], detected});
          }
        }
      });
    for (auto &worker : workers) worker.join();
    first_hits.clear();
    hit_faults.clear();
    for (auto &list : hits)
      for (auto [fault, detected] : list) {
        alive[fault] = 0;
        set.faults[fault].status = DETECTED;
        first_hits.push_back(detected);
        hit_faults.push_back(fault);
      }
  };

  vector<Word> hits;
  while (simulated < options.patterns && idle < options.idle_blocks) {
    Block block;
    block.valid = ~Word(0);
    for (size_t index = 0; index < model.inputs.size(); index++) block.inputs.push_back(rng.next());
    for (size_t index = 0; index < model.flops.size(); index++) block.states.push_back(rng.next());
    fault_simulate(block, hits);
    simulated += 64;
    // Keep each pattern that was first to detect some fault
    Word useful = 0;
    for (Word detected : hits) useful |= detected & (~detected + 1);
    idle = hits.empty() ? idle + 1 : 0;
    if (useful) {
      block.valid = useful;
      kept.push_back(block);
    }
    if ((simulated / 64) % 16 == 0) {
      int detected = 0;
      for (int fault : targets) detected += set.faults[fault].status == DETECTED;
      fprintf(stderr, "atpg: %d patterns, %d of %zu detected, %.1f s\n", simulated, detected, targets.size(), seconds());
    }
  }
  double random_seconds = seconds();

  // Deterministic top-up of the faults left, a round of 64 per thread at a time
  vector<Value> base = constant_values(model, 0);
  for (Value &value : base) {
    value.one1 &= 3;
    value.one0 &= 3;
  }
  Guidance guide = guidance(model, base, observed);
  vector<Podem> searchers;
  for (int thread = 0; thread < threads; thread++) searchers.emplace_back(model, guide, base, observed);
  // A second pass retries the aborted faults with a larger backtrack limit
  int found = 0, exhausted = 0, aborted = 0, missed = 0, deterministic = 0;
  size_t searched = 0;
  for (int pass = 0; pass < 2; pass++) {
    int limit = pass == 0 ? options.backtracks : options.backtracks * options.retry;
    vector<int> queue;
    for (int fault : targets)
      if (alive[fault]) queue.push_back(fault);
    if (pass == 0) searched = queue.size();
    size_t next_fault = 0;
    aborted = 0;
    vector<char> tried(set.faults.size(), 0);
    while (next_fault < queue.size()) {
      vector<int> round;
      while (next_fault < queue.size() && round.size() < size_t(64 * threads)) {
        int fault = queue[next_fault++];
        if (alive[fault] && !tried[fault]) round.push_back(fault);
      }
      vector<SearchResult> results(round.size());
      vector<vector<int>> assignments(round.size());
      std::atomic<size_t> cursor{0};
      vector<std::thread> workers;
      for (int thread = 0; thread < threads; thread++)
        workers.emplace_back([&, thread]() {
          Podem &searcher = searchers[thread];
          while (true) {
            size_t slot = cursor.fetch_add(1);
            if (slot >= round.size()) break;
            results[slot] = searcher.run(set.faults[round[slot]], limit);
            if (results[slot] == FOUND) {
              vector<int> &values = assignments[slot];
              for (auto &[name, net] : model.inputs) values.push_back(lane(searcher.values[net], 0));
              for (const ScanFlop &flop : model.flops) values.push_back(lane(searcher.values[flop.qn], 0));
            }
          }
        });
      for (auto &worker : workers) worker.join();
      vector<int> generated;
      for (size_t slot = 0; slot < round.size(); slot++) {
        tried[round[slot]] = 1;
        if (results[slot] == FOUND) {
          found++;
          generated.push_back(int(slot));
        } else if (results[slot] == EXHAUSTED) {
          exhausted++;
          alive[round[slot]] = 0;
          set.faults[round[slot]].status = NO_TEST;
        } else {
          aborted++;
        }
      }
      // Unassigned sources take random values
      for (size_t start = 0; start < generated.size(); start += 64) {
        Block block;
        size_t count = std::min(generated.size() - start, size_t(64));
        block.inputs.assign(model.inputs.size(), 0);
        block.states.assign(model.flops.size(), 0);
        block.valid = count == 64 ? ~Word(0) : ((Word(1) << count) - 1);
        for (size_t slot = 0; slot < count; slot++) {
          const vector<int> &values = assignments[generated[start + slot]];
          for (size_t index = 0; index < values.size(); index++) {
            int value = values[index] == 2 ? int(rng.next() & 1) : values[index];
            Word bit = Word(value) << slot;
            if (index < model.inputs.size()) block.inputs[index] |= bit;
            else block.states[index - model.inputs.size()] |= bit;
          }
        }
        fault_simulate(block, hits);
        Word useful = 0;
        for (Word detected : hits) useful |= detected & (~detected + 1);
        for (size_t slot = 0; slot < count; slot++)
          if (alive[round[generated[start + slot]]]) missed++;
        if (useful) {
          block.valid = useful;
          kept.push_back(block);
          deterministic += __builtin_popcountll(useful);
        }
      }
      fprintf(stderr, "atpg: search pass %d, %zu of %zu, %d found, %d without test, %d aborted, %.1f s\n", pass + 1,
              next_fault, queue.size(), found, exhausted, aborted, seconds());
    }
  }
  if (missed) fail(std::to_string(missed) + " search patterns did not detect their fault in simulation");
  double search_seconds = seconds() - random_seconds;

  // The faults the search found without test must stay undetected by fresh
  // random patterns, or the search is wrong.
  {
    vector<int> untestable, waiting;
    for (int fault : targets) {
      if (alive[fault]) waiting.push_back(fault);
      alive[fault] = set.faults[fault].status == NO_TEST;
      if (alive[fault]) untestable.push_back(fault);
    }
    for (int round = 0; round < options.check_blocks && !untestable.empty(); round++) {
      Block block;
      block.valid = ~Word(0);
      for (size_t index = 0; index < model.inputs.size(); index++) block.inputs.push_back(rng.next());
      for (size_t index = 0; index < model.flops.size(); index++) block.states.push_back(rng.next());
      fault_simulate(block, hits);
      for (int fault : untestable)
        if (set.faults[fault].status == DETECTED)
          fail("random patterns detect a fault that the search found without test: " + set.faults[fault].name);
    }
    for (int fault : untestable) alive[fault] = 0;
    for (int fault : waiting) alive[fault] = 1;
    fprintf(stderr, "atpg: %zu faults without test stay undetected by %d random patterns\n", untestable.size(),
            64 * options.check_blocks);
  }

  // Compaction: simulate the kept patterns again in reverse, keeping those
  // that still detect a fault first
  for (int fault : targets) {
    alive[fault] = set.faults[fault].status == DETECTED;
    if (alive[fault]) set.faults[fault].status = UNTRIED;
    else if (set.faults[fault].status == UNTRIED) set.faults[fault].status = UNDETECTED;
  }
  vector<std::pair<const Block *, int>> chosen;
  for (auto it = kept.rbegin(); it != kept.rend(); ++it) {
    fault_simulate(*it, hits);
    Word useful = 0;
    for (Word detected : hits) useful |= detected & (~detected + 1);
    for (int bit = 0; bit < 64; bit++)
      if ((useful >> bit) & 1) chosen.push_back({&*it, bit});
  }
  for (int fault : targets)
    if (set.faults[fault].status == UNTRIED) fail("a fault detected before compaction was lost: " + set.faults[fault].name);

  // Final pattern set, repacked, and a check that it detects every fault
  vector<Block> final_blocks;
  for (size_t start = 0; start < chosen.size(); start += 64) {
    Block block;
    size_t count = std::min(chosen.size() - start, size_t(64));
    block.inputs.assign(model.inputs.size(), 0);
    block.states.assign(model.flops.size(), 0);
    block.valid = count == 64 ? ~Word(0) : ((Word(1) << count) - 1);
    for (size_t slot = 0; slot < count; slot++) {
      auto [source, bit] = chosen[start + slot];
      for (size_t index = 0; index < model.inputs.size(); index++)
        block.inputs[index] |= ((source->inputs[index] >> bit) & 1) << slot;
      for (size_t index = 0; index < model.flops.size(); index++)
        block.states[index] |= ((source->states[index] >> bit) & 1) << slot;
    }
    final_blocks.push_back(block);
  }
  int detected_before = 0;
  for (int fault : targets) {
    alive[fault] = set.faults[fault].status == DETECTED;
    if (alive[fault]) {
      detected_before++;
      set.faults[fault].status = UNTRIED;
    }
  }
  vector<int> first_pattern(set.faults.size(), -1);
  for (size_t number = 0; number < final_blocks.size(); number++) {
    fault_simulate(final_blocks[number], hits);
    for (size_t slot = 0; slot < hits.size(); slot++)
      first_pattern[hit_faults[slot]] = int(64 * number) + __builtin_ctzll(hits[slot]);
  }
  int detected_final = 0;
  for (int fault : targets) {
    if (set.faults[fault].status == DETECTED) detected_final++;
    else if (set.faults[fault].status == UNTRIED) set.faults[fault].status = UNDETECTED;
  }
  if (detected_final != detected_before)
    fail("the final pattern set detects " + std::to_string(detected_final) + " faults, not " + std::to_string(detected_before));

  // Class status to every member
  for (auto &fault : set.faults)
    if (fault.representative >= 0 && &fault != &set.faults[fault.representative]) {
      const Fault &head = set.faults[fault.representative];
      if (fault.status == UNTRIED || fault.modeled) fault.status = head.status;
    }

  // Patterns and expected responses
  string pattern_path = options.out + "/patterns.txt";
  FILE *patterns = fopen(pattern_path.c_str(), "w");
  if (!patterns) fail("cannot write " + pattern_path);
  fprintf(patterns, "# Stuck-at capture patterns, written by atpg\n");
  fprintf(patterns, "# load and unload give QN by chain position from scan_in; X is not compared\n");
  fprintf(patterns, "patterns %zu\n", chosen.size());
  fprintf(patterns, "inputs");
  for (auto &[name, net] : model.inputs) fprintf(patterns, " %s", name.c_str());
  fprintf(patterns, "\noutputs");
  for (auto &[name, net] : model.outputs) fprintf(patterns, " %s", name.c_str());
  fprintf(patterns, "\n");
  auto bit_char = [](const Value &value, int bit) {
    if ((value.one1 >> bit) & 1) return '1';
    if ((value.one0 >> bit) & 1) return '0';
    return 'X';
  };
  int number = 0;
  for (const Block &block : final_blocks) {
    apply_block(model, block, good);
    simulate(model, good);
    for (int bit = 0; bit < 64; bit++) {
      if (!((block.valid >> bit) & 1)) continue;
      fprintf(patterns, "pattern %d\n", number++);
      string text;
      for (auto &[name, net] : model.inputs) text += bit_char(good[net], bit);
      fprintf(patterns, "apply %s\n", text.c_str());
      text.clear();
      for (auto &[name, net] : model.outputs) text += bit_char(good[net], bit);
      fprintf(patterns, "expect %s\n", text.c_str());
      for (size_t chain = 0; chain < model.chains.size(); chain++) {
        string load, unload;
        for (int flop : model.chains[chain].flops) {
          load += bit_char(good[model.flops[flop].qn], bit);
          unload += bit_char(good[model.flops[flop].next], bit);
        }
        fprintf(patterns, "load %zu %s\nunload %zu %s\n", chain, load.c_str(), chain, unload.c_str());
      }
    }
  }
  fclose(patterns);

  // Report
  int status_count[STATUS_COUNT] = {}, class_count[STATUS_COUNT] = {};
  int unknown_only = 0;
  for (size_t index = 0; index < set.faults.size(); index++) {
    const Fault &fault = set.faults[index];
    status_count[fault.status]++;
    if (fault.representative != int(index)) continue;
    class_count[fault.status]++;
    if ((fault.status == UNDETECTED || fault.status == NO_TEST) && fault.unknown_always) unknown_only++;
  }
  string report_path = options.out + "/report.txt";
  FILE *report = fopen(report_path.c_str(), "w");
  if (!report) fail("cannot write " + report_path);
  for (FILE *out : {report, stderr}) {
    fprintf(out, "Stuck-at faults on every signal pin of the kit cells (macro pins and ports excluded),\n");
    fprintf(out, "capture with test_mode 1, scan_en 0, resets inactive and macro read data unknown\n\n");
    fprintf(out, "%-52s %9s %9s\n", "Class", "Faults", "Collapsed");
    for (int status = DETECTED; status < STATUS_COUNT; status++)
      fprintf(out, "%-52s %9d %9d\n", status_name[status], status_count[status], class_count[status]);
    fprintf(out, "%-52s %9d %9d\n", "total", counts["uncollapsed"], counts["collapsed"]);
    fprintf(out, "\nCollapsed AU and ND faults whose site was never known in a random pattern: %d\n", unknown_only);
    fprintf(out, "\n%-52s %9s %9s\n", "Coverage", "Faults", "Collapsed");
    double figures[3][2];
    for (int pass = 0; pass < 2; pass++) {
      const int *table = pass == 0 ? status_count : class_count;
      int total = pass == 0 ? counts["uncollapsed"] : counts["collapsed"];
      int detected = table[DETECTED] + table[CHAIN] + table[SCAN_ENABLE];
      int untestable = table[TIED] + table[REDUNDANT] + table[BLOCKED] + table[UNUSED];
      figures[0][pass] = 100.0 * detected / total;
      figures[1][pass] = 100.0 * detected / (total - untestable);
      figures[2][pass] = 100.0 * table[DETECTED] / (total - untestable - table[CHAIN] - table[SCAN_ENABLE]);
    }
    fprintf(out, "%-52s %8.2f%% %8.2f%%\n", "fault coverage, DT+DI / total", figures[0][0], figures[0][1]);
    fprintf(out, "%-52s %8.2f%% %8.2f%%\n", "test coverage, DT+DI / (total - UD)", figures[1][0], figures[1][1]);
    fprintf(out, "%-52s %8.2f%% %8.2f%%\n", "capture test coverage, DT / (total - UD - DI)", figures[2][0], figures[2][1]);
    fprintf(out, "\nPatterns %zu after compaction (%d random patterns simulated with seed %d, %d patterns from the search)\n",
            chosen.size(), simulated, options.seed, deterministic);
    fprintf(out, "Search: %zu faults, %d tests found, %d without test, %d aborted at %d and then %d backtracks\n",
            searched, found, exhausted, aborted, options.backtracks, options.backtracks * options.retry);
    fprintf(out, "Runtime: random %.1f s, search %.1f s, total %.1f s on %d threads\n", random_seconds, search_seconds,
            seconds(), threads);
  }
  fclose(report);

  string list_path = options.out + "/undetected.txt";
  FILE *list = fopen(list_path.c_str(), "w");
  if (!list) fail("cannot write " + list_path);
  for (const Fault &fault : set.faults)
    if (fault.status != DETECTED && fault.status != CHAIN && fault.status != SCAN_ENABLE)
      fprintf(list, "%s sa%d %s\n", fault.name.c_str(), fault.value, status_name[fault.status]);
  fclose(list);

  // First pattern of each detected fault, for fault injection in simulation
  string detected_path = options.out + "/detected.txt";
  FILE *detected = fopen(detected_path.c_str(), "w");
  if (!detected) fail("cannot write " + detected_path);
  vector<char> serial(model.nets, 0);
  for (int net : model.serial_nets) serial[net] = 1;
  for (int fault : targets) {
    const Fault &entry = set.faults[fault];
    if (entry.status != DETECTED) continue;
    if (entry.net >= 0)
      fprintf(detected, "pattern %d stem %s sa%d net %s%s\n", first_pattern[fault], entry.name.c_str(), entry.value,
              model.net_names[entry.net].c_str(), serial[entry.net] ? " serial" : "");
    else
      fprintf(detected, "pattern %d pin %s sa%d\n", first_pattern[fault], entry.name.c_str(), entry.value);
  }
  fclose(detected);
  return 0;
}
