#include "fault_model.h"

int main(int argc, char **argv) {
  const char *gates = nullptr;
  const char *results = nullptr;
  long patterns = 0;
  uint64_t seed = 1;
  int threads = 1;
  bool exhaustive = false;
  const char *pattern_file = nullptr;
  for (int i = 1; i < argc; ++i) {
    std::string arg = argv[i];
    auto next = [&]() -> const char * {
      if (i + 1 >= argc) fail("option " + arg + " needs a value");
      return argv[++i];
    };
    if (arg == "--patterns") patterns = std::atol(next());
    else if (arg == "--seed") seed = std::strtoull(next(), nullptr, 10);
    else if (arg == "--threads") threads = std::atoi(next());
    else if (arg == "--exhaustive") exhaustive = true;
    else if (arg == "--pattern-file") pattern_file = next();
    else if (!gates) gates = argv[i];
    else if (!results) results = argv[i];
    else fail("unexpected argument " + arg);
  }
  if (!gates || !results)
    fail("usage: fault_sim GATES RESULTS [--patterns N --seed S | --exhaustive | --pattern-file FILE] [--threads T]");
  if (exhaustive && pattern_file) fail("--exhaustive and --pattern-file exclude each other");
  if (threads < 1) fail("thread count must be at least 1");

  auto start = std::chrono::steady_clock::now();
  Model m;
  load(gates, m);
  int faults = m.stuck.size();
  int free = m.free_inputs.size();

  if (exhaustive) {
    if (free > 24) fail("exhaustive patterns need at most 24 free inputs, the model has " + std::to_string(free));
    patterns = 1l << free;
  }
  std::vector<std::string> given;
  if (pattern_file) {
    given = read_patterns(pattern_file, free);
    patterns = given.size();
    if (patterns == 0) fail(std::string(pattern_file) + " holds no pattern");
  }
  if (patterns <= 0) fail("pattern count must be positive");

  std::vector<long> first(faults, -1);
  std::vector<int> active(faults);
  for (int f = 0; f < faults; ++f) active[f] = f;
  std::vector<Value> good(m.nodes);
  std::vector<Worker> workers;
  for (int t = 0; t < threads; ++t) workers.emplace_back(m);
  uint64_t state = seed;

  long blocks = (patterns + 63) / 64;
  long block = 0;
  for (; block < blocks && !active.empty(); ++block) {
    long base = block * 64;
    long count = std::min(64l, patterns - base);
    uint64_t valid = count == 64 ? ~0ull : ((1ull << count) - 1);

    // good machine
    for (int i = 0; i < free; ++i) {
      uint64_t word = 0;
      if (exhaustive) {
        for (int b = 0; b < count; ++b) word |= (uint64_t)(((base + b) >> i) & 1) << b;
      } else if (pattern_file) {
        for (int b = 0; b < count; ++b) word |= (uint64_t)(given[base + b][i] == '1') << b;
      } else {
        word = splitmix(state);
      }
      good[m.free_inputs[i]] = Value{word, ~word};
    }
    evaluate_good(m, good);

    // faults, shared out in chunks; each fault's result depends on nothing but the block
    std::atomic<size_t> cursor(0);
    const size_t chunk = 128;
    auto run = [&](int t) {
      Worker &worker = workers[t];
      for (;;) {
        size_t from = cursor.fetch_add(chunk);
        if (from >= active.size()) break;
        size_t to = std::min(active.size(), from + chunk);
        for (size_t i = from; i < to; ++i) {
          int fault = active[i];
          int hit = worker.simulate(m, good, fault, valid);
          if (hit >= 0) first[fault] = base + hit;
        }
      }
    };
    std::vector<std::thread> pool;
    for (int t = 1; t < threads; ++t) pool.emplace_back(run, t);
    run(0);
    for (auto &thread : pool) thread.join();

    // fault dropping
    std::vector<int> left;
    left.reserve(active.size());
    for (int fault : active)
      if (first[fault] < 0) left.push_back(fault);
    active.swap(left);
  }

  std::ofstream out(results);
  if (!out) fail(std::string("cannot write ") + results);
  for (int f = 0; f < faults; ++f) out << first[f] << '\n';
  out.close();
  if (!out) fail(std::string("cannot write ") + results);

  double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
  long detected = faults - active.size();
  std::printf("nodes %d levels %d free inputs %d observed %ld faults %d\n", m.nodes, m.levels, free,
              (long)std::count(m.observed.begin(), m.observed.end(), 1), faults);
  if (pattern_file)
    std::printf("patterns %ld simulated %ld from %s threads %d\n", patterns, std::min(patterns, block * 64),
                pattern_file, threads);
  else
    std::printf("patterns %ld simulated %ld seed %llu threads %d%s\n", patterns, std::min(patterns, block * 64),
                (unsigned long long)seed, threads, exhaustive ? " exhaustive" : "");
  std::printf("detected %ld undetected %zu seconds %.1f\n", detected, active.size(), seconds);
  long peak = 0;
  std::ifstream status("/proc/self/status");
  for (std::string line; std::getline(status, line);)
    if (line.rfind("VmHWM:", 0) == 0) peak = std::atol(line.c_str() + 6);
  std::printf("peak memory %ld kB\n", peak);
  return 0;
}
