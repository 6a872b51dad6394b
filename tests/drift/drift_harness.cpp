#include <cstdint>
#include <cstdio>
#include <memory>

#include "Vdrift_frontend.h"
#include "verilated.h"

// Reads one little-endian 16-bit word per clk_smp cycle on stdin, {adc_gap, adc_data[7:0]},
// and prints the state after every track end: cycle, gain, integrator, tau and the taps.
int main(int argc, char **argv)
{
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  auto top = std::make_unique<Vdrift_frontend>(context.get());
  const int taps = 16;

  // RESET
  // The gated clocks need edges while the reset is low.
  top->clk_smp = 0;
  top->adc_gap = 1;
  top->adc_data = 0;
  top->rst_n = 1;
  top->eval();
  top->rst_n = 0;
  top->eval();
  for (int i = 0; i < 4; i++) {
    top->clk_smp = 1;
    top->eval();
    top->clk_smp = 0;
    top->eval();
  }
  top->rst_n = 1;
  top->eval();

  // STREAM
  static uint16_t words[1 << 16];
  uint64_t cycle = 0;
  size_t count;
  while ((count = fread(words, sizeof words[0], sizeof words / sizeof words[0], stdin)) > 0) {
    for (size_t i = 0; i < count; i++) {
      top->adc_data = words[i] & 0xFF;
      top->adc_gap = (words[i] >> 8) & 1;
      top->eval();
      top->clk_smp = 1;
      top->eval();
      cycle++;
      if (top->track_end) {
        printf("%llu %u %d %d", (unsigned long long)cycle, (unsigned)top->gain,
               (int)(top->integrator << 9) >> 9, (int)(top->tau << 13) >> 13);
        for (int k = 0; k < taps; k++) {
          int bit = 12 * k;
          uint32_t field = (top->taps[bit / 32] >> (bit % 32));
          if (bit % 32 > 20)
            field |= top->taps[bit / 32 + 1] << (32 - bit % 32);
          printf(" %d", (int)(field << 20) >> 20);
        }
        printf("\n");
        fflush(stdout);
      }
      top->clk_smp = 0;
      top->eval();
    }
  }
  top->final();
  return 0;
}
