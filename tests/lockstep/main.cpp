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

static unsigned channel_fill(PAIR *top, unsigned target) {
    unsigned low = target * 9;
    uint64_t word = top->fill[low / 32];
    if (low / 32 + 1 < 5) {
        word |= (uint64_t)top->fill[low / 32 + 1] << 32;
    }
    return (word >> (low % 32)) & 0x1ff;
}

// Pick a burst size in blocks, mostly small, sometimes out of range
static unsigned burst_setting() {
    unsigned roll = draw(100);
    if (roll < 70) {
        return 1 + draw(16);
    } else if (roll < 90) {
        return 17 + draw(48);
    }
    return roll < 95 ? 0 : 65 + draw(63);
}

// Send legal bursts of 16-bit lanes, lane 3 first, on a few channels at a
// time. Most packets are long enough to fill a region of 128 segments, and
// a channel is released only while it has no open packet, mostly in full,
// so that a new packet often holds every used segment when it reaches the
// cut threshold. MaxBurst1 and MaxBurst2 change in mid-traffic.
static void drive(PAIR *top, uint64_t cycle) {
    static unsigned free_count = 60;
    static unsigned desc_count = 60;
    static unsigned channel = 0;
    static unsigned base = 0;
    static unsigned burst_left = 0;
    static int packet_left[16];
    static bool open[16];
    static bool released;
    static uint64_t next_setting = 0;
    uint8_t kind = 0;
    uint32_t address = 0;
    uint8_t sop = 0;
    uint8_t eops = 0;

    // Move traffic to another group of channels now and then
    if (cycle % 20000 == 0) {
        base = draw(14);
    }

    // Leave a whole word idle now and then, as the input FIFO does when it
    // runs dry, which leaves a burst's channel unwritten for a cycle
    bool idle = chance(8);

    for (int t = 0; t < 4 && !idle; t++) {
        int lane = 3 - t;
        if (burst_left > 0) {
            kind |= 1 << (2 * lane);
            address |= channel << (8 * lane);
            if (!open[channel]) {
                sop |= 1 << lane;
                open[channel] = true;
            }
            burst_left--;
            packet_left[channel]--;
            continue;
        }

        // End the burst, with EOP when the packet is done
        unsigned end = 0;
        bool close = false;
        if (open[channel] && packet_left[channel] <= 0) {
            end = 2 + draw(2);
        } else if (open[channel] && chance(1)) {
            end = chance(50) ? 1 : 0;
            close = end == 0;
        }
        kind |= (close ? 3 : 2) << (2 * lane);
        address |= channel << (8 * lane);
        eops |= end << (2 * lane);
        if (end != 0 || close) {
            open[channel] = false;
        }

        // Start the next burst
        channel = base + draw(3);
        if (!open[channel]) {
            packet_left[channel] = chance(30) ? 1 + draw(40) : 700 + draw(500);
        }
        burst_left = 8 * (1 + draw(16));
        if ((int)burst_left >= packet_left[channel]) {
            burst_left = packet_left[channel];
        }
    }
    top->lane_kind = kind;
    top->lane_addr = address;
    top->lane_sop = sop;
    top->lane_eops = eops;
    top->lane_data = generator();

    if (cycle >= next_setting) {
        top->max_burst1 = burst_setting();
        top->max_burst2 = burst_setting();
        next_setting = cycle + 10 + draw(chance(50) ? 200 : 3000);
    }

    // Release at most every other cycle, never past the fill, and only a
    // channel without an open packet
    unsigned target = base + draw(3);
    unsigned fill = channel_fill(top, target);
    top->release_valid = !released && !open[target] && chance(10) && fill > 0;
    top->release_chan = target;
    top->release_count = fill == 0 ? 0 : (chance(70) ? fill : 1 + draw(fill));
    released = top->release_valid;

    if (chance(2)) {
        free_count = chance(80) ? 40 + draw(21) : draw(40);
    }
    if (chance(2)) {
        desc_count = chance(80) ? 40 + draw(21) : draw(40);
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
    uint64_t cuts = 0;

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
        cuts += top->cut_event != 0;
#else
        busy += top->bank_write != 0;
#endif
        if (cycle % 50000 == 0 && cycle > 0) {
            printf("  cycle %llu, %llu active, %llu with a cut\n", (unsigned long long)cycle,
                   (unsigned long long)busy, (unsigned long long)cuts);
        }
    }
#endif
    printf("PASS: %s seed %llu, %llu cycles, %llu with output activity, %llu with a cut\n", UNIT_NAME,
           (unsigned long long)seed, (unsigned long long)cycles, (unsigned long long)busy,
           (unsigned long long)cuts);
    return 0;
}
