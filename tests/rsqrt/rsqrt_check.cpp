// Exhaustive, latency and model check of kse_rsqrt, driven cycle by cycle through Verilator.

#include <cinttypes>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstring>
#include <deque>
#include <memory>
#include <vector>

#include "Vkse_rsqrt.h"
#include "verilated.h"

namespace {

constexpr int kLatency = 8;
constexpr double kBound = 0x1p-22;

struct Vector {
  uint32_t d;
  uint32_t r;
};

class Bench {
 public:
  explicit Bench(VerilatedContext* context) : dut_(new Vkse_rsqrt{context}) {}

  ~Bench() { dut_->final(); }

  // Inputs hold for one cycle; the outputs seen before the edge belong to that cycle.
  void cycle(bool valid, uint32_t d) {
    dut_->in_valid = valid;
    dut_->d = d;
    dut_->clk = 0;
    dut_->eval();
    history_ = (history_ << 1) | (valid && dut_->rst_n ? 1 : 0);
    dut_->clk = 1;
    dut_->eval();
    ++cycles_;
  }

  void reset() {
    dut_->rst_n = 0;
    dut_->clk = 0;
    dut_->eval();
    for (int i = 0; i < 4; ++i) cycle(true, 0x3f800000);
    dut_->rst_n = 1;
    history_ = 0;
  }

  bool out_valid() const { return dut_->out_valid; }
  uint32_t r() const { return dut_->r; }

  // Whether the input of LATENCY cycles ago was valid.
  bool expected_valid() const { return (history_ >> (kLatency - 1)) & 1; }

  uint64_t cycles() const { return cycles_; }

 private:
  std::unique_ptr<Vkse_rsqrt> dut_;
  uint64_t history_ = 0;
  uint64_t cycles_ = 0;
};

double as_double(uint32_t bits) {
  float value;
  std::memcpy(&value, &bits, sizeof value);
  return value;
}

std::vector<Vector> read_vectors(const char* path) {
  std::vector<Vector> vectors;
  FILE* file = std::fopen(path, "r");
  if (!file) return vectors;
  Vector v;
  while (std::fscanf(file, "%" SCNx32 " %" SCNx32, &v.d, &v.r) == 2) vectors.push_back(v);
  std::fclose(file);
  return vectors;
}

// A single input after an idle pipeline must come out exactly LATENCY cycles later.
bool check_first_latency(Bench& bench) {
  for (int i = 0; i < 2 * kLatency; ++i) bench.cycle(false, 0);
  bench.cycle(true, 0x40800000);
  int seen = 0;
  int outputs = 0;
  for (int i = 1; i <= 3 * kLatency; ++i) {
    if (bench.out_valid()) {
      ++outputs;
      if (!seen) seen = i;
    }
    bench.cycle(false, 0);
  }
  bool pass = seen == kLatency && outputs == 1;
  std::printf("rsqrt latency: first result %d cycles after its input, %d result(s): %s\n", seen, outputs,
              pass ? "pass" : "FAIL");
  return pass;
}

// The model's vectors with random gaps: out_valid is in_valid delayed, every result bit-exact.
bool check_model(Bench& bench, const std::vector<Vector>& vectors) {
  std::deque<uint32_t> expected;
  uint64_t state = 0x9e3779b97f4a7c15ull;
  uint64_t valid_errors = 0;
  uint64_t mismatches = 0;
  uint64_t compared = 0;
  size_t next = 0;
  while (next < vectors.size() || !expected.empty()) {
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    bool send = next < vectors.size() && (state & 3) != 0;

    if (bench.out_valid() != bench.expected_valid()) ++valid_errors;
    if (bench.out_valid()) {
      if (expected.empty()) {
        ++valid_errors;
      } else {
        if (bench.r() != expected.front()) {
          if (mismatches < 5)
            std::printf("rsqrt model: d %08x gives %08x, the model %08x\n", vectors[compared].d, bench.r(),
                        expected.front());
          ++mismatches;
        }
        expected.pop_front();
        ++compared;
      }
    }

    if (send) {
      bench.cycle(true, vectors[next].d);
      expected.push_back(vectors[next].r);
      ++next;
    } else {
      bench.cycle(false, static_cast<uint32_t>(state >> 32));
    }
    if (bench.cycles() > 4 * vectors.size() + 1000) break;
  }
  bool pass = !vectors.empty() && valid_errors == 0 && mismatches == 0 && compared == vectors.size();
  std::printf("rsqrt model: %" PRIu64 " of %zu results compared, %" PRIu64 " differ, %" PRIu64
              " cycles with a wrong out_valid: %s\n",
              compared, vectors.size(), mismatches, valid_errors, pass ? "pass" : "FAIL");
  return pass;
}

// Every significand and exponent parity, back to back, against 1/sqrt in double precision.
// The exponent field walks over its whole range, so the exponent logic is covered too.
bool check_exhaustive(Bench& bench) {
  constexpr uint32_t kInputs = 1u << 24;
  uint32_t sent[16];
  double worst = 0.0;
  uint32_t worst_d = 0;
  uint64_t over = 0;
  uint64_t received = 0;
  uint64_t valid_errors = 0;
  for (uint32_t i = 0; i < kInputs + kLatency; ++i) {
    if (bench.out_valid() != bench.expected_valid()) ++valid_errors;
    if (bench.out_valid()) {
      uint32_t d = sent[received & 15];
      double exact = 1.0 / std::sqrt(as_double(d));
      double error = std::fabs(as_double(bench.r()) - exact) / exact;
      if (!(error <= worst)) {
        worst = error;
        worst_d = d;
      }
      if (!(error <= kBound)) ++over;
      ++received;
    }
    if (i < kInputs) {
      uint32_t odd = i >> 23;
      uint32_t fraction = i & 0x7fffff;
      uint32_t field = 2 * ((fraction >> 3) % 127) + 1 + odd;
      uint32_t d = (field << 23) | fraction;
      sent[i & 15] = d;
      bench.cycle(true, d);
    } else {
      bench.cycle(false, 0);
    }
  }
  bool pass = received == kInputs && over == 0 && valid_errors == 0;
  std::printf("rsqrt exhaustive: %" PRIu64 " results, largest relative error 2^%.3f at d = %08x, %" PRIu64
              " above 2^-22, %" PRIu64 " cycles with a wrong out_valid: %s\n",
              received, std::log2(worst), worst_d, over, valid_errors, pass ? "pass" : "FAIL");
  return pass;
}

}  // namespace

int main(int argc, char** argv) {
  if (argc < 2) {
    std::fprintf(stderr, "usage: %s VECTORS\n", argv[0]);
    return 2;
  }
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->threads(1);
  Bench bench(context.get());
  bench.reset();

  std::vector<Vector> vectors = read_vectors(argv[1]);
  bool pass = check_first_latency(bench);
  pass = check_model(bench, vectors) && pass;
  pass = check_exhaustive(bench) && pass;
  pass = !context->gotError() && pass;

  std::printf("rsqrt check: %s\n", pass ? "PASS" : "FAIL");
  return pass ? 0 : 1;
}
