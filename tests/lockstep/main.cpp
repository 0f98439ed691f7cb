// Lock-step driver

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <random>

#include "verilated.h"
#include PAIR_HEADER

static std::mt19937_64 generator;

static uint64_t draw(uint64_t range) {
    return generator() % range;
}

static bool chance(unsigned percent) {
    return draw(100) < percent;
}

#if defined(UNIT_SPI_PACK)

// Drive bursts on a few channels in time order, lane 3 first, with fills
// kept near the cut threshold by scarce releases
static void drive(PAIR *top, uint64_t cycle) {
    static unsigned free_count = 40;
    static unsigned desc_count = 40;
    static unsigned channel = 0;
    static bool open[16];
    static bool released;
    uint8_t kind = 0;
    uint32_t address = 0;
    uint8_t sop = 0;
    uint8_t eops = 0;

    for (int t = 0; t < 4; t++) {
        int lane = 3 - t;
        unsigned roll = draw(100);
        if (roll < 70) {
            kind |= 1 << (2 * lane);
            address |= channel << (8 * lane);
            if (!open[channel]) {
                sop |= 1 << lane;
                open[channel] = true;
            }
        } else if (roll < 95) {
            unsigned end = chance(50) ? 2 + draw(2) : draw(2);
            kind |= (roll < 93 ? 2 : 3) << (2 * lane);
            address |= channel << (8 * lane);
            eops |= end << (2 * lane);
            if (end >= 2 || roll >= 93) {
                open[channel] = false;
            }
            channel = draw(4) + (chance(20) ? draw(12) : 0);
        }
    }
    top->lane_kind = kind;
    top->lane_addr = address;
    top->lane_sop = sop;
    top->lane_eops = eops;
    top->lane_data = generator();

    if (cycle % 4096 == 0) {
        top->max_burst1 = draw(80);
        top->max_burst2 = draw(80);
    }

    // Release at most every other cycle, and never more than the fill
    unsigned target = draw(16);
    unsigned fill = (top->fill[target * 9 / 32] >> (target * 9 % 32)) & 0x1ff;
    if (target * 9 % 32 > 23) {
        fill = (((uint64_t)top->fill[target * 9 / 32 + 1] << 32 | top->fill[target * 9 / 32]) >> (target * 9 % 32)) & 0x1ff;
    }
    top->release_valid = !released && chance(10) && fill > 0;
    top->release_chan = target;
    top->release_count = fill > 0 ? 1 + draw(fill < 16 ? fill : 16) : 0;
    released = top->release_valid;

    if (chance(5)) {
        free_count = draw(61);
    }
    if (chance(5)) {
        desc_count = 20 + draw(41);
    }
    top->wq_free = free_count;
    top->dq_free = desc_count;
}

#elif defined(UNIT_BUF_WRITE)

// Offer segments and descriptors against the free counts
static void drive(PAIR *top, uint64_t) {
    unsigned rate = draw(100);
    bool first = chance(rate < 50 ? 90 : 30);
    bool second = first && chance(50);
    top->seg_valid = (top->wq_free >= 6 ? first : 0) | (top->wq_free >= 6 ? second : 0) << 1;
    top->seg_addr = draw(1u << 22);
    for (int word = 0; word < 8; word++) {
        top->seg_data[word] = generator();
    }
    bool desc_first = chance(20);
    bool desc_second = desc_first && chance(30);
    top->desc_valid = (top->dq_free >= 6 ? desc_first : 0) | (top->dq_free >= 6 ? desc_second : 0) << 1;
    top->desc_data = generator();
}

#elif defined(UNIT_SPI_FIFO)

static void drive(PAIR *top, uint64_t) {
    top->spi_valid = chance(70);
    top->spi_data = generator();
    top->spi_ctl = draw(16);
    top->link_rst = chance(1) && chance(20);
}

#endif

int main(int argc, char **argv) {
    uint64_t seed = argc > 1 ? strtoull(argv[1], nullptr, 0) : 1;
    uint64_t cycles = argc > 2 ? strtoull(argv[2], nullptr, 0) : 200000;
    auto context = std::make_unique<VerilatedContext>();
    auto top = std::make_unique<PAIR>(context.get());
    uint64_t busy = 0;

    // Leave the units' assertions off, because random inputs break the
    // protocol that they assume. The testbench checks them.
    context->assertOn(false);
    generator.seed(seed);
    printf("lockstep %s seed %llu, %llu cycles\n", UNIT_NAME, (unsigned long long)seed,
           (unsigned long long)cycles);

#if defined(UNIT_SPI_FIFO)
    // Run both clocks from a picosecond time base, 6.43 ns and 6.0 ns
    const uint64_t spi_half = 3215 + draw(200);
    const uint64_t core_half = 3000;
    uint64_t spi_edge = spi_half;
    uint64_t core_edge = core_half;
    uint64_t core_cycles = 0;

    top->spi_wr_rst_n = 0;
    top->core_rst_n = 0;
    top->clk_spi = 0;
    top->clk_core = 0;
    top->eval();
    while (core_cycles < cycles) {
        uint64_t now = spi_edge < core_edge ? spi_edge : core_edge;
        if (spi_edge == now) {
            top->clk_spi = !top->clk_spi;
            spi_edge += spi_half;
            if (!top->clk_spi) {
                drive(top.get(), core_cycles);
            }
        }
        if (core_edge == now) {
            top->clk_core = !top->clk_core;
            core_edge += core_half;
            if (top->clk_core) {
                core_cycles++;
                if (core_cycles == 4) {
                    top->spi_wr_rst_n = 1;
                    top->core_rst_n = 1;
                }
            }
        }
        top->eval();
        if (top->clk_core && core_edge - core_half == now) {
            busy += top->word_valid;
            if (core_cycles > 4 && top->differ) {
                printf("FAIL: outputs differ at core cycle %llu\n", (unsigned long long)core_cycles);
                return 1;
            }
        }
    }
#else
    top->rst_n = 0;
    top->clk = 0;
    top->eval();
    for (uint64_t cycle = 0; cycle < cycles; cycle++) {
        if (cycle == 4) {
            top->rst_n = 1;
        }
        drive(top.get(), cycle);
        top->clk = 1;
        top->eval();
        top->clk = 0;
        top->eval();
        if (cycle > 4 && top->differ) {
            printf("FAIL: outputs differ at cycle %llu\n", (unsigned long long)cycle);
            return 1;
        }
#if defined(UNIT_SPI_PACK)
        busy += top->seg_valid != 0 || top->cut_event != 0;
#else
        busy += top->bank_write != 0;
#endif
        if (cycle % 50000 == 0 && cycle > 0) {
            printf("  cycle %llu, %llu active\n", (unsigned long long)cycle, (unsigned long long)busy);
        }
    }
#endif
    printf("PASS: %s seed %llu, %llu cycles, %llu with output activity\n", UNIT_NAME,
           (unsigned long long)seed, (unsigned long long)cycles, (unsigned long long)busy);
    return 0;
}
