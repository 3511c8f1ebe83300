#pragma once

#include <algorithm>
#include <atomic>
#include <chrono>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <iostream>
#include <sstream>
#include <stdexcept>
#include <string>
#include <thread>
#include <vector>

// a signal holds 64 patterns on two rails: a bit set in one is a known 1, in zero a known 0,
// and a bit clear in both is unknown
struct Value {
  uint64_t one;
  uint64_t zero;
};

static inline bool same(const Value &a, const Value &b) { return a.one == b.one && a.zero == b.zero; }

enum Op { op_not = -1, op_and = -2, op_or = -3, op_xor = -4, op_zero = -5, op_one = -6, op_unknown = -7 };

const int stack_limit = 64;
const int no_force = -2;
const int force_output = -1;

struct Model {
  int nodes = 0;
  std::vector<int> program_of;
  std::vector<int> program_start;
  std::vector<int> code;
  std::vector<int> input_start;
  std::vector<int> inputs;
  std::vector<int> fanout_start;
  std::vector<int> fanouts;
  std::vector<int> level;
  std::vector<int> order;
  std::vector<char> observed;
  std::vector<int> free_inputs;
  int levels = 0;

  std::vector<char> stuck;
  std::vector<int> site_start;
  std::vector<int> site_node;
  std::vector<int> site_pin;
};

inline const char *program_name = "fault_sim";

[[noreturn]] static void fail(const std::string &message) {
  std::fprintf(stderr, "%s: %s\n", program_name, message.c_str());
  std::exit(1);
}

static long read_number(std::istream &in, const char *what) {
  long value;
  if (!(in >> value)) fail(std::string("gate list ends early or holds a non-number while reading ") + what);
  return value;
}

static void load(const char *path, Model &m) {
  std::ifstream in(path);
  if (!in) fail(std::string("cannot open ") + path);
  std::string magic;
  in >> magic;
  if (magic != "gates1") fail(std::string(path) + " is not a gate list");

  m.nodes = read_number(in, "node count");
  long programs = read_number(in, "program count");
  long observed = read_number(in, "observed count");
  long faults = read_number(in, "fault count");
  if (m.nodes <= 0 || programs < 0 || observed <= 0 || faults < 0) fail("bad counts in the header");

  // programs, each checked for its stack depth
  m.program_start.push_back(0);
  std::vector<int> program_inputs;
  for (long p = 0; p < programs; ++p) {
    long length = read_number(in, "program length");
    int depth = 0;
    int highest = -1;
    for (long i = 0; i < length; ++i) {
      int op = read_number(in, "program code");
      if (op >= 0) {
        highest = std::max(highest, op);
        ++depth;
      } else if (op == op_not) {
        if (depth < 1) fail("program " + std::to_string(p) + " underflows");
      } else if (op == op_and || op == op_or || op == op_xor) {
        if (depth < 2) fail("program " + std::to_string(p) + " underflows");
        --depth;
      } else if (op == op_zero || op == op_one || op == op_unknown) {
        ++depth;
      } else {
        fail("program " + std::to_string(p) + " holds unknown code " + std::to_string(op));
      }
      if (depth > stack_limit) fail("program " + std::to_string(p) + " is too deep");
      m.code.push_back(op);
    }
    if (depth != 1) fail("program " + std::to_string(p) + " leaves " + std::to_string(depth) + " values");
    m.program_start.push_back(m.code.size());
    program_inputs.push_back(highest + 1);
  }

  // nodes; program -1 is a free input
  m.program_of.resize(m.nodes);
  m.input_start.push_back(0);
  for (int n = 0; n < m.nodes; ++n) {
    long program = read_number(in, "node program");
    long count = read_number(in, "node input count");
    if (program < -1 || program >= programs) fail("node " + std::to_string(n) + " names no program");
    if (program == -1 && count != 0) fail("free input " + std::to_string(n) + " has inputs");
    if (program >= 0 && count < program_inputs[program])
      fail("node " + std::to_string(n) + " has fewer inputs than its program reads");
    m.program_of[n] = program;
    if (program == -1) m.free_inputs.push_back(n);
    for (long i = 0; i < count; ++i) {
      long input = read_number(in, "node input");
      if (input < 0 || input >= m.nodes) fail("node " + std::to_string(n) + " reads a node out of range");
      m.inputs.push_back(input);
    }
    m.input_start.push_back(m.inputs.size());
  }

  m.observed.assign(m.nodes, 0);
  for (long i = 0; i < observed; ++i) {
    long node = read_number(in, "observed node");
    if (node < 0 || node >= m.nodes) fail("observed node out of range");
    m.observed[node] = 1;
  }

  // faults, each a stuck value and one or more sites, at most one on a node
  std::vector<int> seen(m.nodes, -1);
  m.site_start.push_back(0);
  for (long f = 0; f < faults; ++f) {
    long value = read_number(in, "stuck value");
    long sites = read_number(in, "site count");
    if ((value != 0 && value != 1) || sites < 1) fail("fault " + std::to_string(f) + " is malformed");
    m.stuck.push_back(value);
    for (long s = 0; s < sites; ++s) {
      long node = read_number(in, "site node");
      long pin = read_number(in, "site pin");
      if (node < 0 || node >= m.nodes || m.program_of[node] < 0) fail("fault " + std::to_string(f) + " sits on no gate");
      long count = m.input_start[node + 1] - m.input_start[node];
      if (pin < force_output || pin >= count) fail("fault " + std::to_string(f) + " names a pin out of range");
      if (seen[node] == f) fail("fault " + std::to_string(f) + " has two sites on one node");
      seen[node] = f;
      m.site_node.push_back(node);
      m.site_pin.push_back(pin);
    }
    m.site_start.push_back(m.site_node.size());
  }
  std::string end;
  in >> end;
  if (end != "end") fail("gate list does not end with its end mark");

  // fanouts
  std::vector<int> fanout_count(m.nodes + 1, 0);
  for (int input : m.inputs) ++fanout_count[input + 1];
  for (int n = 0; n < m.nodes; ++n) fanout_count[n + 1] += fanout_count[n];
  m.fanout_start = fanout_count;
  m.fanouts.resize(m.inputs.size());
  std::vector<int> fill(m.fanout_start.begin(), m.fanout_start.end() - 1);
  for (int n = 0; n < m.nodes; ++n)
    for (int i = m.input_start[n]; i < m.input_start[n + 1]; ++i) m.fanouts[fill[m.inputs[i]]++] = n;

  // levelize; a node left over sits on a loop
  std::vector<int> waiting(m.nodes);
  m.level.assign(m.nodes, 0);
  for (int n = 0; n < m.nodes; ++n) {
    waiting[n] = m.input_start[n + 1] - m.input_start[n];
    if (waiting[n] == 0) m.order.push_back(n);
  }
  for (size_t head = 0; head < m.order.size(); ++head) {
    int n = m.order[head];
    for (int i = m.fanout_start[n]; i < m.fanout_start[n + 1]; ++i) {
      int next = m.fanouts[i];
      m.level[next] = std::max(m.level[next], m.level[n] + 1);
      if (--waiting[next] == 0) m.order.push_back(next);
    }
  }
  if ((int)m.order.size() != m.nodes)
    fail(std::to_string(m.nodes - m.order.size()) + " nodes sit on combinational loops");
  for (int n = 0; n < m.nodes; ++n) m.levels = std::max(m.levels, m.level[n] + 1);
}

template <class Fetch>
static inline Value evaluate(const Model &m, int node, Fetch fetch, int forced_pin, const Value &forced) {
  Value stack[stack_limit];
  int depth = 0;
  int program = m.program_of[node];
  const int *base = &m.inputs[m.input_start[node]];
  for (int pc = m.program_start[program]; pc < m.program_start[program + 1]; ++pc) {
    int op = m.code[pc];
    if (op >= 0) {
      stack[depth++] = op == forced_pin ? forced : fetch(base[op]);
      continue;
    }
    switch (op) {
      case op_not: {
        Value &a = stack[depth - 1];
        std::swap(a.one, a.zero);
        break;
      }
      case op_and: {
        Value b = stack[--depth];
        Value &a = stack[depth - 1];
        a.one &= b.one;
        a.zero |= b.zero;
        break;
      }
      case op_or: {
        Value b = stack[--depth];
        Value &a = stack[depth - 1];
        a.one |= b.one;
        a.zero &= b.zero;
        break;
      }
      case op_xor: {
        Value b = stack[--depth];
        Value &a = stack[depth - 1];
        Value r{(a.one & b.zero) | (a.zero & b.one), (a.one & b.one) | (a.zero & b.zero)};
        a = r;
        break;
      }
      case op_zero:
        stack[depth++] = Value{0, ~0ull};
        break;
      case op_one:
        stack[depth++] = Value{~0ull, 0};
        break;
      default:
        stack[depth++] = Value{0, 0};
        break;
    }
  }
  return stack[0];
}

static void evaluate_good(const Model &m, std::vector<Value> &good) {
  auto fetch_good = [&](int n) -> Value { return good[n]; };
  Value unused{0, 0};
  for (int n : m.order)
    if (m.program_of[n] >= 0) good[n] = evaluate(m, n, fetch_good, no_force, unused);
}

// one pattern a line, a 0 or 1 for each free input in node order
inline std::vector<std::string> read_patterns(const char *path, int free) {
  std::ifstream in(path);
  if (!in) fail(std::string("cannot open ") + path);
  std::vector<std::string> patterns;
  std::string line;
  while (std::getline(in, line)) {
    if (line.empty()) continue;
    if ((int)line.size() != free || line.find_first_not_of("01") != std::string::npos)
      fail(std::string(path) + " line " + std::to_string(patterns.size() + 1) + " is not a pattern of " +
           std::to_string(free) + " bits");
    patterns.push_back(line);
  }
  return patterns;
}

static uint64_t splitmix(uint64_t &state) {
  uint64_t z = (state += 0x9e3779b97f4a7c15ull);
  z = (z ^ (z >> 30)) * 0xbf58476d1ce4e5b9ull;
  z = (z ^ (z >> 27)) * 0x94d049bb133111ebull;
  return z ^ (z >> 31);
}

struct Worker {
  std::vector<Value> faulty;
  std::vector<uint32_t> stamp;
  std::vector<uint32_t> queued;
  std::vector<int> force;
  std::vector<std::vector<int>> buckets;
  uint32_t epoch = 0;

  explicit Worker(const Model &m)
      : faulty(m.nodes), stamp(m.nodes, 0), queued(m.nodes, 0), force(m.nodes, no_force), buckets(m.levels) {}

  // a detecting pattern of the block, or -1; propagation stops at the first observed node that
  // shows the fault, so the pattern need not be the block's lowest
  int simulate(const Model &m, const std::vector<Value> &good, int fault, uint64_t valid) {
    if (++epoch == 0) {
      std::fill(stamp.begin(), stamp.end(), 0);
      std::fill(queued.begin(), queued.end(), 0);
      epoch = 1;
    }
    Value forced = m.stuck[fault] ? Value{~0ull, 0} : Value{0, ~0ull};
    int low = m.levels;
    int high = -1;
    for (int s = m.site_start[fault]; s < m.site_start[fault + 1]; ++s) {
      int node = m.site_node[s];
      force[node] = m.site_pin[s];
      queued[node] = epoch;
      buckets[m.level[node]].push_back(node);
      low = std::min(low, m.level[node]);
      high = std::max(high, m.level[node]);
    }

    auto fetch = [&](int n) -> Value { return stamp[n] == epoch ? faulty[n] : good[n]; };
    int found = -1;
    for (int l = low; l <= high && found < 0; ++l) {
      std::vector<int> &bucket = buckets[l];
      for (size_t i = 0; i < bucket.size(); ++i) {
        int node = bucket[i];
        Value v = force[node] == force_output ? forced : evaluate(m, node, fetch, force[node], forced);
        const Value &g = good[node];
        if (same(v, g)) continue;
        faulty[node] = v;
        stamp[node] = epoch;
        if (m.observed[node]) {
          uint64_t detected = ((g.one & v.zero) | (g.zero & v.one)) & valid;
          if (detected) {
            found = __builtin_ctzll(detected);
            break;
          }
        }
        for (int k = m.fanout_start[node]; k < m.fanout_start[node + 1]; ++k) {
          int next = m.fanouts[k];
          if (queued[next] != epoch) {
            queued[next] = epoch;
            buckets[m.level[next]].push_back(next);
            high = std::max(high, m.level[next]);
          }
        }
      }
    }

    for (int l = low; l <= high; ++l) buckets[l].clear();
    for (int s = m.site_start[fault]; s < m.site_start[fault + 1]; ++s) force[m.site_node[s]] = no_force;
    return found;
  }
};

