#include <cadical.hpp>

#include <unordered_map>

#include "fault_model.h"

enum Status { pending, generated, dropped, untestable, unobserved, aborted, unconfirmed };
const char *status_names[] = {"pending", "generated", "dropped", "untestable", "unobserved", "aborted", "unconfirmed"};

struct Target {
  int fault;
  int status = pending;
  int known_memory = pending;
  long pattern = -1;
  bool unknown_in_cone = false;
  bool memory_input = false;
  bool inert = false;
  int cone = 0;
};

struct Group {
  int first;
  int last;
};

// a signal in the formula: a literal for a known 1 and one for a known 0, both false while unknown
struct Rail {
  int one;
  int zero;
};

const int literal_true = 1;
const int literal_false = -1;

struct Formula {
  CaDiCaL::Solver solver;
  int variables = 1;
  std::unordered_map<uint64_t, int> conjunctions;

  Formula() {
    solver.add(literal_true);
    solver.add(0);
  }

  int fresh() { return ++variables; }

  void clause(std::initializer_list<int> literals) {
    for (int literal : literals) solver.add(literal);
    solver.add(0);
  }

  int conjoin(int a, int b) {
    if (a == literal_false || b == literal_false || a == -b) return literal_false;
    if (a == literal_true || a == b) return b;
    if (b == literal_true) return a;
    if (a > b) std::swap(a, b);
    uint64_t key = ((uint64_t)(uint32_t)a << 32) | (uint32_t)b;
    auto found = conjunctions.find(key);
    if (found != conjunctions.end()) return found->second;
    int y = fresh();
    clause({-y, a});
    clause({-y, b});
    clause({y, -a, -b});
    conjunctions.emplace(key, y);
    return y;
  }

  int disjoin(int a, int b) { return -conjoin(-a, -b); }

  Rail constant(int value) { return value ? Rail{literal_true, literal_false} : Rail{literal_false, literal_true}; }

  // the same three-valued rules as the simulator's evaluate
  template <class Fetch>
  Rail encode(const Model &m, int node, Fetch fetch) {
    Rail stack[stack_limit];
    int depth = 0;
    int program = m.program_of[node];
    for (int pc = m.program_start[program]; pc < m.program_start[program + 1]; ++pc) {
      int op = m.code[pc];
      if (op >= 0) {
        stack[depth++] = fetch(op);
        continue;
      }
      switch (op) {
        case op_not: {
          Rail &a = stack[depth - 1];
          std::swap(a.one, a.zero);
          break;
        }
        case op_and: {
          Rail b = stack[--depth];
          Rail &a = stack[depth - 1];
          a = Rail{conjoin(a.one, b.one), disjoin(a.zero, b.zero)};
          break;
        }
        case op_or: {
          Rail b = stack[--depth];
          Rail &a = stack[depth - 1];
          a = Rail{disjoin(a.one, b.one), conjoin(a.zero, b.zero)};
          break;
        }
        case op_xor: {
          Rail b = stack[--depth];
          Rail &a = stack[depth - 1];
          a = Rail{disjoin(conjoin(a.one, b.zero), conjoin(a.zero, b.one)),
                   disjoin(conjoin(a.one, b.one), conjoin(a.zero, b.zero))};
          break;
        }
        case op_zero:
          stack[depth++] = constant(0);
          break;
        case op_one:
          stack[depth++] = constant(1);
          break;
        default:
          stack[depth++] = Rail{literal_false, literal_false};
          break;
      }
    }
    return stack[0];
  }

  // the stuck value while the fault's activation literal is true, else the rail as it was
  Rail force(int activation, int value, Rail rail) {
    if (value) return Rail{disjoin(activation, rail.one), conjoin(-activation, rail.zero)};
    return Rail{conjoin(-activation, rail.one), disjoin(activation, rail.zero)};
  }
};

struct Circuit {
  const Model &m;
  std::vector<Value> constant;
  std::vector<char> unknown_source;
  std::vector<char> memory_input;
  std::vector<int> free_position;
  std::vector<char> is_free;
  long conflict_limit;
  uint64_t seed;

  Circuit(const Model &model) : m(model) {}

  bool known(int node) const { return (constant[node].one | constant[node].zero) & 1; }
};

struct GroupResult {
  std::vector<std::string> patterns;
  std::vector<int> status;
  std::vector<int> pattern;
  long solves = 0;
  long cone_nodes = 0;
};

struct Engine {
  const Circuit &c;
  const Model &m;
  Worker worker;
  std::vector<Value> good;
  std::vector<uint32_t> in_fanout;
  std::vector<uint32_t> in_cone;
  std::vector<Rail> good_rail;
  std::vector<Rail> faulty_rail;
  std::vector<int> forced_output;
  uint32_t epoch = 0;

  explicit Engine(const Circuit &circuit)
      : c(circuit),
        m(circuit.m),
        worker(circuit.m),
        good(circuit.m.nodes),
        in_fanout(circuit.m.nodes, 0),
        in_cone(circuit.m.nodes, 0),
        good_rail(circuit.m.nodes),
        faulty_rail(circuit.m.nodes) {}

  // the pattern's free inputs, cone inputs from the solver and the rest from the seed
  std::string pattern(Formula &formula, int fault, const std::vector<int> &cone) {
    uint64_t state = c.seed ^ (0x9e3779b97f4a7c15ull * (uint64_t)(fault + 1));
    int free = m.free_inputs.size();
    std::string bits(free, '0');
    uint64_t word = 0;
    for (int i = 0; i < free; ++i) {
      if (i % 64 == 0) word = splitmix(state);
      bits[i] = (word >> (i % 64)) & 1 ? '1' : '0';
    }
    for (int node : cone)
      if (c.is_free[node]) bits[c.free_position[node]] = formula.solver.val(good_rail[node].one) > 0 ? '1' : '0';
    return bits;
  }

  void load_good(const std::string &bits) {
    for (size_t i = 0; i < bits.size(); ++i)
      good[m.free_inputs[i]] = bits[i] == '1' ? Value{1, 0} : Value{0, 1};
    evaluate_good(m, good);
  }

  // with known_memory set, every memory output that a cell reads is a free value of its own, which
  // allows more than any memory could give, so an answer of untestable then shows the fault redundant
  void solve(std::vector<Target> &targets, const Group &group, GroupResult &result, bool known_memory) {
    int count = group.last - group.first;
    result.status.assign(count, pending);
    result.pattern.assign(count, -1);
    std::vector<int> active;
    for (int k = 0; k < count; ++k) {
      const Target &target = targets[group.first + k];
      if (known_memory) {
        if (target.status == untestable && target.unknown_in_cone && !target.inert) active.push_back(k);
      } else if (target.status == pending) {
        if (target.inert) result.status[k] = untestable;
        else active.push_back(k);
      }
    }
    if (active.empty()) return;
    if (++epoch == 0) {
      std::fill(in_fanout.begin(), in_fanout.end(), 0);
      std::fill(in_cone.begin(), in_cone.end(), 0);
      epoch = 1;
    }

    // fan-out of the sites, and the observed points in it
    std::vector<int> fanout;
    std::vector<int> observed;
    bool memory_input = false;
    for (int k : active) {
      int fault = targets[group.first + k].fault;
      for (int s = m.site_start[fault]; s < m.site_start[fault + 1]; ++s) {
        int node = m.site_node[s];
        if (in_fanout[node] != epoch) {
          in_fanout[node] = epoch;
          fanout.push_back(node);
        }
      }
    }
    for (size_t head = 0; head < fanout.size(); ++head) {
      int node = fanout[head];
      memory_input |= c.memory_input[node];
      if (m.observed[node]) observed.push_back(node);
      for (int i = m.fanout_start[node]; i < m.fanout_start[node + 1]; ++i) {
        int next = m.fanouts[i];
        if (in_fanout[next] != epoch) {
          in_fanout[next] = epoch;
          fanout.push_back(next);
        }
      }
    }
    if (!known_memory)
      for (int k : active) targets[group.first + k].memory_input = memory_input;
    if (observed.empty()) {
      for (int k : active) result.status[k] = unobserved;
      return;
    }

    // fan-in of those points, stopped at constants that the fault cannot change
    std::vector<int> cone(observed.begin(), observed.end());
    bool unknown = false;
    for (int node : cone) in_cone[node] = epoch;
    for (size_t head = 0; head < cone.size(); ++head) {
      int node = cone[head];
      unknown |= c.unknown_source[node];
      if (c.is_free[node] || (c.known(node) && in_fanout[node] != epoch)) continue;
      for (int i = m.input_start[node]; i < m.input_start[node + 1]; ++i) {
        int input = m.inputs[i];
        if (in_cone[input] != epoch) {
          in_cone[input] = epoch;
          cone.push_back(input);
        }
      }
    }
    std::sort(cone.begin(), cone.end(), [&](int a, int b) { return m.level[a] != m.level[b] ? m.level[a] < m.level[b] : a < b; });
    if (!known_memory)
      for (int k : active) {
        targets[group.first + k].unknown_in_cone = unknown;
        targets[group.first + k].cone = cone.size();
      }
    result.cone_nodes += cone.size();

    // good copy
    Formula formula;
    std::unordered_map<long, int> memory_value;
    auto input_rail = [&](int node, int op, const Rail &rail) {
      int input = m.inputs[m.input_start[node] + op];
      if (!known_memory || !c.unknown_source[input]) return rail;
      auto found = memory_value.try_emplace((long)node * 4096 + op, 0).first;
      if (!found->second) found->second = formula.fresh();
      return Rail{found->second, -found->second};
    };
    for (int node : cone) {
      if (c.known(node)) {
        good_rail[node] = formula.constant(c.constant[node].one & 1);
      } else if (c.is_free[node]) {
        int x = formula.fresh();
        good_rail[node] = Rail{x, -x};
      } else {
        const int *base = &m.inputs[m.input_start[node]];
        good_rail[node] = formula.encode(m, node, [&](int op) { return input_rail(node, op, good_rail[base[op]]); });
      }
    }

    // faulty copy over the fan-out, each fault behind its own activation literal
    std::vector<int> activation(count, 0);
    std::unordered_map<int, std::vector<std::pair<int, int>>> forces;
    for (int k : active) {
      activation[k] = formula.fresh();
      int fault = targets[group.first + k].fault;
      for (int s = m.site_start[fault]; s < m.site_start[fault + 1]; ++s)
        forces[m.site_node[s]].push_back({k, m.site_pin[s]});
    }
    for (int node : cone) {
      if (in_fanout[node] != epoch) continue;
      const int *base = &m.inputs[m.input_start[node]];
      auto site = forces.find(node);
      auto fetch = [&](int op) {
        int input = base[op];
        Rail rail = in_fanout[input] == epoch && in_cone[input] == epoch ? faulty_rail[input] : good_rail[input];
        rail = input_rail(node, op, rail);
        if (site != forces.end())
          for (auto &[k, pin] : site->second)
            if (pin == op) rail = formula.force(activation[k], m.stuck[targets[group.first + k].fault], rail);
        return rail;
      };
      Rail rail = formula.encode(m, node, fetch);
      if (site != forces.end())
        for (auto &[k, pin] : site->second)
          if (pin == force_output) rail = formula.force(activation[k], m.stuck[targets[group.first + k].fault], rail);
      faulty_rail[node] = rail;
    }

    // a known difference at an observed point
    std::vector<int> differences;
    for (int node : observed) {
      Rail g = good_rail[node];
      Rail f = faulty_rail[node];
      if (g.one == f.one && g.zero == f.zero) continue;
      for (auto [a, b] : {std::pair<int, int>{g.one, f.zero}, {g.zero, f.one}}) {
        if (a == literal_false || b == literal_false) continue;
        int t = formula.fresh();
        formula.clause({-t, a});
        formula.clause({-t, b});
        differences.push_back(t);
      }
    }
    for (int t : differences) formula.solver.add(t);
    formula.solver.add(0);

    // one solve a fault, each pattern simulated on the group's other faults
    for (int k : active) {
      if (result.status[k] != pending) continue;
      int fault = targets[group.first + k].fault;
      formula.solver.reserve(formula.variables);
      for (int other : active) formula.solver.assume(other == k ? activation[other] : -activation[other]);
      formula.solver.limit("conflicts", c.conflict_limit);
      int answer = formula.solver.solve();
      ++result.solves;
      if (answer == 20) {
        result.status[k] = untestable;
        continue;
      }
      if (answer != 10) {
        result.status[k] = aborted;
        continue;
      }
      if (known_memory) {
        result.status[k] = generated;
        continue;
      }
      std::string bits = pattern(formula, fault, cone);
      load_good(bits);
      if (worker.simulate(m, good, fault, 1) < 0) {
        result.status[k] = unconfirmed;
        continue;
      }
      int index = result.patterns.size();
      result.patterns.push_back(bits);
      result.status[k] = generated;
      result.pattern[k] = index;
      for (int other : active)
        if (result.status[other] == pending && worker.simulate(m, good, targets[group.first + other].fault, 1) >= 0) {
          result.status[other] = dropped;
          result.pattern[other] = index;
        }
    }
  }
};

static void read_targets(const char *path, const Model &m, std::vector<Target> &targets, std::vector<Group> &groups,
                         std::vector<char> &memory_input) {
  std::ifstream in(path);
  if (!in) fail(std::string("cannot open ") + path);
  std::string magic;
  in >> magic;
  if (magic != "targets1") fail(std::string(path) + " is not a target list");
  long count = read_number(in, "target count");
  long memories = read_number(in, "memory input count");
  long previous = -1;
  for (long i = 0; i < count; ++i) {
    long fault = read_number(in, "target fault");
    long group = read_number(in, "target group");
    if (fault < 0 || fault >= (long)m.stuck.size()) fail("target " + std::to_string(i) + " names no fault");
    if (group < previous || group > previous + 1) fail("target groups are not in order");
    if (group != previous) groups.push_back(Group{(int)i, (int)i});
    groups.back().last = i + 1;
    previous = group;
    Target target;
    target.fault = fault;
    targets.push_back(target);
  }
  memory_input.assign(m.nodes, 0);
  for (long i = 0; i < memories; ++i) {
    long node = read_number(in, "memory input node");
    if (node < 0 || node >= m.nodes) fail("memory input node out of range");
    memory_input[node] = 1;
  }
  std::string end;
  in >> end;
  if (end != "end") fail("target list does not end with its end mark");
}

int main(int argc, char **argv) {
  program_name = "fault_atpg";
  const char *gates = nullptr;
  const char *target_path = nullptr;
  const char *results = nullptr;
  const char *pattern_path = nullptr;
  long conflicts = 1000000;
  uint64_t seed = 1;
  int threads = 1;
  int batch = 64;
  for (int i = 1; i < argc; ++i) {
    std::string arg = argv[i];
    auto next = [&]() -> const char * {
      if (i + 1 >= argc) fail("option " + arg + " needs a value");
      return argv[++i];
    };
    if (arg == "--conflicts") conflicts = std::atol(next());
    else if (arg == "--seed") seed = std::strtoull(next(), nullptr, 10);
    else if (arg == "--threads") threads = std::atoi(next());
    else if (arg == "--batch") batch = std::atoi(next());
    else if (arg == "--patterns") pattern_path = next();
    else if (!gates) gates = argv[i];
    else if (!target_path) target_path = argv[i];
    else if (!results) results = argv[i];
    else fail("unexpected argument " + arg);
  }
  if (!gates || !target_path || !results || !pattern_path)
    fail("usage: fault_atpg GATES TARGETS RESULTS --patterns FILE [--conflicts N] [--seed S] [--threads T] [--batch G]");
  if (threads < 1 || batch < 1) fail("thread and batch counts must be at least 1");
  if (conflicts < 0) fail("conflict limit must not be negative");

  auto start = std::chrono::steady_clock::now();
  Model m;
  load(gates, m);
  std::vector<Target> targets;
  std::vector<Group> groups;
  Circuit circuit(m);
  read_targets(target_path, m, targets, groups, circuit.memory_input);
  circuit.conflict_limit = conflicts;
  circuit.seed = seed;

  // values that hold for every pattern, with the free inputs unknown
  circuit.constant.assign(m.nodes, Value{0, 0});
  evaluate_good(m, circuit.constant);
  circuit.unknown_source.assign(m.nodes, 0);
  circuit.is_free.assign(m.nodes, 0);
  circuit.free_position.assign(m.nodes, -1);
  for (size_t i = 0; i < m.free_inputs.size(); ++i) {
    circuit.is_free[m.free_inputs[i]] = 1;
    circuit.free_position[m.free_inputs[i]] = i;
  }
  for (int n = 0; n < m.nodes; ++n) {
    int program = m.program_of[n];
    if (program < 0) continue;
    for (int pc = m.program_start[program]; pc < m.program_start[program + 1]; ++pc)
      if (m.code[pc] == op_unknown) circuit.unknown_source[n] = 1;
  }

  // a fault whose every site already holds the stuck value in every pattern changes nothing
  for (auto &target : targets) {
    target.inert = true;
    for (int s = m.site_start[target.fault]; s < m.site_start[target.fault + 1]; ++s) {
      int node = m.site_node[s];
      int pin = m.site_pin[s];
      int source = pin == force_output ? node : m.inputs[m.input_start[node] + pin];
      const Value &value = circuit.constant[source];
      if (!(m.stuck[target.fault] ? value.one & 1 : value.zero & 1)) target.inert = false;
    }
  }

  std::vector<Engine> engines;
  for (int t = 0; t < threads; ++t) engines.emplace_back(circuit);
  std::vector<std::string> patterns;
  std::vector<Value> good(m.nodes);
  long solves = 0;
  long cone_nodes = 0;
  long largest_cone = 0;

  for (size_t from = 0; from < groups.size(); from += batch) {
    size_t to = std::min(groups.size(), from + batch);
    std::vector<GroupResult> batch_results(to - from);

    // A group's answers depend on nothing but its own faults, so the thread count changes none of them.
    std::atomic<size_t> cursor(from);
    auto run = [&](int t) {
      for (;;) {
        size_t g = cursor.fetch_add(1);
        if (g >= to) break;
        engines[t].solve(targets, groups[g], batch_results[g - from], false);
      }
    };
    std::vector<std::thread> pool;
    for (int t = 1; t < threads; ++t) pool.emplace_back(run, t);
    run(0);
    for (auto &thread : pool) thread.join();

    // patterns in group order
    size_t batch_start = patterns.size();
    for (size_t g = from; g < to; ++g) {
      GroupResult &result = batch_results[g - from];
      long base = patterns.size();
      for (auto &bits : result.patterns) patterns.push_back(bits);
      for (size_t k = 0; k < result.status.size(); ++k) {
        Target &target = targets[groups[g].first + k];
        if (result.status[k] == pending) continue;
        target.status = result.status[k];
        if (result.pattern[k] >= 0) target.pattern = base + result.pattern[k];
        largest_cone = std::max(largest_cone, (long)target.cone);
      }
      solves += result.solves;
      cone_nodes += result.cone_nodes;
    }

    // fault dropping over every target not yet detected
    for (size_t block = batch_start; block < patterns.size(); block += 64) {
      size_t count = std::min((size_t)64, patterns.size() - block);
      uint64_t valid = count == 64 ? ~0ull : ((1ull << count) - 1);
      std::vector<int> open;
      for (size_t i = 0; i < targets.size(); ++i)
        if (targets[i].status == pending || targets[i].status == aborted || targets[i].status == untestable ||
            targets[i].status == unobserved)
          open.push_back(i);
      for (size_t i = 0; i < m.free_inputs.size(); ++i) {
        uint64_t word = 0;
        for (size_t b = 0; b < count; ++b) word |= (uint64_t)(patterns[block + b][i] == '1') << b;
        good[m.free_inputs[i]] = Value{word, ~word};
      }
      evaluate_good(m, good);
      std::vector<long> hit(open.size(), -1);
      std::atomic<size_t> next(0);
      auto simulate = [&](int t) {
        for (;;) {
          size_t i = next.fetch_add(64);
          if (i >= open.size()) break;
          for (size_t j = i; j < std::min(open.size(), i + 64); ++j) {
            int found = engines[t].worker.simulate(m, good, targets[open[j]].fault, valid);
            if (found >= 0) hit[j] = block + found;
          }
        }
      };
      std::vector<std::thread> simulators;
      for (int t = 1; t < threads; ++t) simulators.emplace_back(simulate, t);
      simulate(0);
      for (auto &thread : simulators) thread.join();
      for (size_t j = 0; j < open.size(); ++j) {
        if (hit[j] < 0) continue;
        Target &target = targets[open[j]];
        if (target.status == untestable || target.status == unobserved)
          fail("fault " + std::to_string(target.fault) + " was proved untestable and pattern " +
               std::to_string(hit[j]) + " detects it");
        target.status = dropped;
        target.pattern = hit[j];
      }
    }
  }

  // the untestable faults whose cone meets a memory output, again with the memory outputs known
  std::vector<GroupResult> second(groups.size());
  std::atomic<size_t> cursor(0);
  auto run = [&](int t) {
    for (;;) {
      size_t g = cursor.fetch_add(1);
      if (g >= groups.size()) break;
      engines[t].solve(targets, groups[g], second[g], true);
    }
  };
  std::vector<std::thread> pool;
  for (int t = 1; t < threads; ++t) pool.emplace_back(run, t);
  run(0);
  for (auto &thread : pool) thread.join();
  long known_solves = 0;
  for (size_t g = 0; g < groups.size(); ++g) {
    for (size_t k = 0; k < second[g].status.size(); ++k)
      targets[groups[g].first + k].known_memory = second[g].status[k];
    known_solves += second[g].solves;
  }

  std::ofstream out(results);
  if (!out) fail(std::string("cannot write ") + results);
  for (auto &target : targets)
    out << target.fault << ' ' << status_names[target.status] << ' ' << target.pattern << ' '
        << target.unknown_in_cone << ' ' << target.memory_input << ' ' << target.inert << ' ' << target.cone << ' '
        << (target.known_memory == pending      ? "none"
            : target.known_memory == generated  ? "testable"
            : target.known_memory == untestable ? "untestable"
                                                : "aborted")
        << '\n';
  out.close();
  if (!out) fail(std::string("cannot write ") + results);
  std::ofstream pattern_out(pattern_path);
  if (!pattern_out) fail(std::string("cannot write ") + pattern_path);
  for (auto &bits : patterns) pattern_out << bits << '\n';
  pattern_out.close();
  if (!pattern_out) fail(std::string("cannot write ") + pattern_path);

  long tally[7] = {0};
  for (auto &target : targets) ++tally[target.status];
  double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
  std::printf("targets %zu groups %zu solves %ld conflict limit %ld threads %d batch %d seed %llu\n", targets.size(),
              groups.size(), solves, conflicts, threads, batch, (unsigned long long)seed);
  std::printf("generated %ld dropped %ld untestable %ld unobserved %ld aborted %ld unconfirmed %ld pending %ld\n",
              tally[generated], tally[dropped], tally[untestable], tally[unobserved], tally[aborted],
              tally[unconfirmed], tally[pending]);
  long known[7] = {0};
  for (auto &target : targets) ++known[target.known_memory];
  std::printf("again with memory outputs known: solves %ld, testable %ld untestable %ld aborted %ld\n", known_solves,
              known[generated], known[untestable], known[aborted]);
  // the high-water mark of this program alone, which the parent's rusage would not give after a fork
  long peak = 0;
  std::ifstream status("/proc/self/status");
  for (std::string line; std::getline(status, line);)
    if (line.rfind("VmHWM:", 0) == 0) peak = std::atol(line.c_str() + 6);
  std::printf("patterns %zu cone nodes %ld largest cone %ld seconds %.1f peak memory %ld kB\n", patterns.size(),
              cone_nodes, largest_cone, seconds, peak);
  return 0;
}
