// ============================================================================
// tb_host.cpp  Host port over RGMII against the reference port
// ============================================================================
#include <algorithm>
#include <array>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <functional>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vtb_host.h"
#include "host_bench.h"
#include "host_port.h"
#include "verilated.h"

namespace {

using namespace hostbench;
using hostport::Port;
using hostport::Request;
using hostport::Response;

// ============================================================================
// Clocks and domains
// ============================================================================
enum ClockId { ETH_TX, ETH_TX90, ETH_RX, SRAM, CTRL, CLOCKS };
enum Domain { DOMAIN_TX, DOMAIN_RX, DOMAIN_SRAM, DOMAIN_CTRL, DOMAINS };

// Periods in ps. RXC runs 125 ppm slow against the PLL clocks and with its
// own phase, so the receive crossing sees a drifting clock.
struct Clock {
    uint64_t period = 0;
    uint64_t next = 0;
    bool level = false;
    bool second_half = false;
};

struct RxSymbol {
    uint8_t data = 0;
    bool valid = false;
    bool error = false;
};

struct Record {
    std::array<uint32_t, 4> words{};
};

constexpr uint64_t NEVER = ~0ull;

// ============================================================================
// Bench
// ============================================================================
class Bench {
public:
    Bench(VerilatedContext *context, unsigned seed) : top(new Vtb_host(context)), random(seed) {
        clocks[ETH_TX] = {8000, 8000, false, false};
        clocks[ETH_TX90] = {8000, 10000, false, false};
        clocks[ETH_RX] = {8001, 11100, false, false};
        clocks[SRAM] = {10000, 10700, false, false};
        clocks[CTRL] = {20000, 21300, false, false};
        for (auto &table : tables) table.assign(1024, 0);
        for (int domain = 0; domain < DOMAINS; ++domain) reset_left[domain] = 8;
        apply_resets();
        top->eval();
    }

    ~Bench() { top->final(); }

    // ------------------------------------------------------------------------
    // Time
    // ------------------------------------------------------------------------
    void step() {
        uint64_t t = rx_update_at;
        for (const Clock &clock : clocks) t = std::min(t, clock.next);
        now = t;

        bool rising[CLOCKS] = {};
        bool falling[CLOCKS] = {};
        for (int id = 0; id < CLOCKS; ++id) {
            if (clocks[id].next != t) continue;
            (clocks[id].level ? falling : rising)[id] = true;
        }

        if (rising[CTRL]) ctrl_sample();
        if (rising[ETH_TX]) tx_sample();
        if (rising[SRAM]) sram_sample();

        for (int id = 0; id < CLOCKS; ++id) {
            if (clocks[id].next != t) continue;
            Clock &clock = clocks[id];
            clock.level = !clock.level;
            uint64_t half = clock.period / 2;
            clock.next += clock.second_half ? clock.period - half : half;
            clock.second_half = !clock.second_half;
        }
        top->clk_eth_tx = clocks[ETH_TX].level;
        top->clk_eth_tx90 = clocks[ETH_TX90].level;
        top->clk_eth_rx = clocks[ETH_RX].level;
        top->clk_sram = clocks[SRAM].level;
        top->clk_ctrl = clocks[CTRL].level;
        if (rx_update_at == t) drive_rx_pins();
        top->eval();

        if (rising[CTRL]) ctrl_drive();
        if (rising[ETH_TX]) tx_drive();
        if (rising[SRAM]) sram_drive();
        if (rising[ETH_TX]) release_reset(DOMAIN_TX);
        if (rising[ETH_RX]) release_reset(DOMAIN_RX);
        if (rising[SRAM]) release_reset(DOMAIN_SRAM);
        if (rising[CTRL]) release_reset(DOMAIN_CTRL);
        top->eval();
        if (rising[SRAM]) {
            top->sram_write_ack = top->sram_write_req && sram_grant && reset_left[DOMAIN_SRAM] == 0;
            top->eval();
        }

        if (rising[ETH_TX90] || falling[ETH_TX90]) sample_tx_pins(rising[ETH_TX90]);
        if (rising[ETH_RX] || falling[ETH_RX]) {
            rx_update_at = t + 2000;
            rx_next_rise = falling[ETH_RX];
        }
        if (rising[ETH_TX]) ++eth_cycles;
    }

    void run(uint64_t cycles) {
        uint64_t end = eth_cycles + cycles;
        while (eth_cycles < end) step();
    }

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------
    // A reset is asserted at once and released just after a rising edge of
    // its own clock, as reset_sync would release it.
    void reset(Domain domain, unsigned cycles) {
        reset_left[domain] = std::max(1u, cycles);
        apply_resets();
        top->eval();
    }

    bool in_reset(Domain domain) const { return reset_left[domain] != 0; }

    // ------------------------------------------------------------------------
    // Receive wire
    // ------------------------------------------------------------------------
    void send(const std::vector<uint8_t> &frame, int error_at = -1) {
        for (int i = 0; i < 7; ++i) rx_stream.push_back({0x55, true, false});
        rx_stream.push_back({0xD5, true, false});
        for (size_t i = 0; i < frame.size(); ++i)
            rx_stream.push_back({frame[i], true, int(i) == error_at});
        for (int i = 0; i < 12; ++i) rx_stream.push_back({0x00, false, false});
    }

    bool wire_idle() const { return rx_stream.empty() && !rx_current.valid; }

    // ------------------------------------------------------------------------
    // State seen by the tests
    // ------------------------------------------------------------------------
    std::unique_ptr<Vtb_host> top;
    std::mt19937 random;
    uint64_t now = 0;
    uint64_t eth_cycles = 0;

    Environment env;
    uint32_t dropped = 0;
    std::array<std::vector<uint32_t>, 2> tables;
    std::array<unsigned, 2> table_words{};
    std::map<uint32_t, uint64_t> sram;
    std::array<unsigned, 2> sram_words{};
    std::deque<Record> log_queue;
    unsigned log_taken = 0;
    unsigned executed = 0;
    unsigned decode_stalls = 0;
    unsigned buffer_stalls = 0;
    unsigned queue_stalls = 0;
    unsigned table_ready_percent = 80;
    unsigned sram_grant_percent = 70;
    std::vector<std::string> errors;
    std::deque<std::vector<uint8_t>> sent;
    std::deque<RxSymbol> rx_stream;

private:
    // ------------------------------------------------------------------------
    // Control domain: register file, bank state and schedule regions
    // ------------------------------------------------------------------------
    void ctrl_sample() {
        next_ack = false;
        next_taken = false;
        if (in_reset(DOMAIN_CTRL) || in_reset(DOMAIN_TX)) {
            if (top->host_reg_req) fail("register request while clk_ctrl or clk_eth_tx is in reset");
            if (top->bank_swap_request) fail("swap request while a domain behind it is in reset");
        }
        if (in_reset(DOMAIN_CTRL)) return;
        bool take = top->host_reg_req && !reg_ack;
        next_ack = take;
        if (take) {
            uint16_t address = top->host_reg_addr;
            if (top->host_reg_we) {
                env.write(address, top->host_reg_wdata);
                ++env.register_writes;
            } else {
                next_rdata = env.read(address);
                ++env.register_reads;
            }
        }
        if (top->bank_swap_request) env.swap_request(top->bank_swap_bank);
        next_taken = env.taken;
        env.taken = false;
    }

    void ctrl_drive() {
        reg_ack = next_ack;
        top->host_reg_ack = next_ack;
        top->host_reg_rdata = next_rdata;
        top->bank_active = env.active;
        top->bank_pending = env.pending;
        top->bank_settling = env.settling();
        top->bank_swap_count = env.last_ack.count;
        top->bank_swap_stream = env.last_ack.stream;
        top->bank_swap_frame = env.last_ack.frame;
        top->bank_swap_taken = next_taken;
        top->sched_single = env.single;
        top->sched_half_busy = (env.half_busy(1) ? 2 : 0) | (env.half_busy(0) ? 1 : 0);
        top->log_dropped = dropped;
    }

    // ------------------------------------------------------------------------
    // Transmit domain: table port, log records and probes
    // ------------------------------------------------------------------------
    void tx_sample() {
        if (in_reset(DOMAIN_TX)) {
            if (top->table_valid) fail("table write while clk_eth_tx is in reset");
            if (top->log_ready) fail("log record taken while clk_eth_tx is in reset");
        }
        if (top->table_valid && top->table_ready) {
            tables[top->table_bank][top->table_address] = top->table_data;
            ++table_words[top->table_bank];
        }
        if (top->log_valid && top->log_ready) {
            log_queue.pop_front();
            ++log_taken;
        }
        if (top->probe_commit_new) ++executed;
        if (top->probe_decode_stall) ++decode_stalls;
        if (top->probe_buffer_stall) ++buffer_stalls;
        if (top->probe_queue_stall) ++queue_stalls;
    }

    void tx_drive() {
        top->table_ready = random() % 100 < table_ready_percent;
        top->log_valid = !log_queue.empty();
        if (!log_queue.empty()) {
            for (int i = 0; i < 4; ++i) top->log_record[i] = log_queue.front().words[3 - i];
        }
    }

    // ------------------------------------------------------------------------
    // SRAM domain: host write port of the controller
    // ------------------------------------------------------------------------
    void sram_sample() {
        if (in_reset(DOMAIN_SRAM) && top->sram_write_req)
            fail("SRAM write request while clk_sram is in reset");
        if (top->sram_write_req && top->sram_write_ack) {
            uint32_t address = top->sram_write_addr;
            sram[address] = top->sram_write_data;
            ++sram_words[(address >> 19) & 1];
        }
    }

    void sram_drive() {
        sram_grant = random() % 100 < sram_grant_percent;
        top->sram_write_ack = 0;
    }

    // ------------------------------------------------------------------------
    // RGMII pins
    // ------------------------------------------------------------------------
    void drive_rx_pins() {
        rx_update_at = NEVER;
        if (rx_next_rise) {
            if (rx_stream.empty()) {
                rx_current = RxSymbol();
            } else {
                rx_current = rx_stream.front();
                rx_stream.pop_front();
            }
            top->rgmii_rxd = rx_current.data & 0xF;
            top->rgmii_rx_ctl = rx_current.valid;
        } else {
            top->rgmii_rxd = rx_current.data >> 4;
            top->rgmii_rx_ctl = rx_current.valid ^ rx_current.error;
        }
    }

    void sample_tx_pins(bool rising) {
        if (rising) {
            tx_low = top->rgmii_txd;
            tx_enable = top->rgmii_tx_ctl;
            return;
        }
        bool error = top->rgmii_tx_ctl != tx_enable;
        uint8_t byte = uint8_t(top->rgmii_txd << 4 | tx_low);
        if (tx_enable && in_reset(DOMAIN_TX)) fail("TXEN while clk_eth_tx is in reset");
        if (error) fail("TX_ER driven");
        if (tx_enable) {
            if (!tx_in_frame && tx_seen_frame && tx_idle < 12)
                fail("inter-frame gap of " + std::to_string(tx_idle) + " bytes");
            tx_in_frame = true;
            tx_bytes.push_back(byte);
        } else if (tx_in_frame) {
            tx_in_frame = false;
            tx_seen_frame = true;
            tx_idle = 1;
            sent.push_back(tx_bytes);
            tx_bytes.clear();
        } else {
            ++tx_idle;
        }
    }

    // ------------------------------------------------------------------------
    // Reset pins
    // ------------------------------------------------------------------------
    void release_reset(Domain domain) {
        if (reset_left[domain] == 0) return;
        if (--reset_left[domain] == 0) apply_resets();
    }

    void apply_resets() {
        top->rst_eth_tx_n = reset_left[DOMAIN_TX] == 0;
        top->rst_eth_rx_n = reset_left[DOMAIN_RX] == 0;
        top->rst_sram_n = reset_left[DOMAIN_SRAM] == 0;
        top->rst_ctrl_n = reset_left[DOMAIN_CTRL] == 0;
        if (reset_left[DOMAIN_CTRL]) {
            reg_ack = false;
            top->host_reg_ack = 0;
        }
    }

    void fail(const std::string &text) {
        if (errors.size() < 20) errors.push_back("at " + std::to_string(now / 1000) + " ns: " + text);
    }

    std::array<Clock, CLOCKS> clocks;
    std::array<unsigned, DOMAINS> reset_left{};
    uint64_t rx_update_at = NEVER;
    bool rx_next_rise = true;
    RxSymbol rx_current;

    bool tx_enable = false;
    uint8_t tx_low = 0;
    bool tx_in_frame = false;
    bool tx_seen_frame = false;
    unsigned tx_idle = 0;
    std::vector<uint8_t> tx_bytes;

    bool reg_ack = false;
    bool next_ack = false;
    uint32_t next_rdata = 0;
    bool next_taken = false;
    bool sram_grant = false;
};

// ============================================================================
// Session: one trace or scenario on a fresh bench
// ============================================================================
struct Expected {
    std::vector<uint8_t> payload;
    Station to;
    std::string where;
    bool moves_port = false;
    Station new_port;
};

class Session {
public:
    Session(VerilatedContext *context, unsigned seed) : bench(context, seed) { bench.run(200); }

    // ------------------------------------------------------------------------
    // Requests
    // ------------------------------------------------------------------------
    // Sends a request to the port and to the reference. The port must send
    // the reference's reply byte for byte, unless the caller replaces it.
    bool request(const Request &message, std::vector<uint8_t> *reply = nullptr,
                 const Station *from = nullptr, const FrameOptions &options = FrameOptions()) {
        return request_payload(hostport::encode_request(message), message, reply, from, options);
    }

    bool request_payload(const std::vector<uint8_t> &payload, const Request &message,
                         std::vector<uint8_t> *reply = nullptr, const Station *from = nullptr,
                         const FrameOptions &options = FrameOptions()) {
        const Station &source = from ? *from : host;
        current_source = source;
        std::vector<uint8_t> answer;
        unsigned before = reference.executed();
        bool sent = reference.receive(payload, &answer);
        if (sent) expected.push_back({answer, source, where, false, port});
        if (reference.executed() != before) account(message, answer);
        bench.send(udp_frame(source, port.mac, port.ip, REQUEST_PORT, payload, options));
        if (reply) *reply = answer;
        return sent;
    }

    // Sends a request and retransmits its bytes until the port answers, as a
    // host does after a loss. The reference sees the request once.
    void request_until_answered(const Request &message, uint64_t timeout = 20000) {
        unsigned before = responses;
        Station target = port;
        request(message);
        for (int attempt = 0; attempt < 4; ++attempt) {
            uint64_t end = bench.eth_cycles + timeout;
            while (responses == before && bench.eth_cycles < end) step();
            if (responses != before) return;
            ++retransmissions;
            bench.send(udp_frame(host, target.mac, target.ip, REQUEST_PORT,
                                 hostport::encode_request(message)));
        }
    }

    // Effects of a request that the reference has executed
    void account(const Request &message, const std::vector<uint8_t> &answer) {
        Response response;
        std::string error;
        if (!hostport::decode_response(answer, &response, &error) || response.status != hostport::OK)
            return;
        const std::vector<uint32_t> &words = message.words;
        switch (message.opcode) {
        case hostport::REG_READ: {
            unsigned address = message.arg & 0xFFF;
            unsigned count = (message.arg >> 16) & 0x1FF;
            for (unsigned i = 0; i < count; ++i)
                if (!local(address + i)) ++bus_reads;
            break;
        }
        case hostport::REG_WRITE: {
            unsigned address = message.arg & 0xFFF;
            Station moved = next_port;
            bool moves = false;
            for (unsigned i = 0; i < words.size(); ++i) {
                unsigned target = address + i;
                if (target == 0x040) moved.mac = (moved.mac & 0xFFFFFFFFull) | uint64_t(words[i] & 0xFFFF) << 32;
                if (target == 0x041) moved.mac = (moved.mac & 0xFFFF00000000ull) | words[i];
                if (target == 0x042) moved.ip = words[i];
                if (local(target)) {
                    moves = true;
                } else {
                    ++bus_writes;
                    if (target != hostport::SCHED_CTRL) registers[target] = words[i];
                }
            }
            if (moves) {
                next_port = moved;
                expected.back().moves_port = true;
                expected.back().new_port = moved;
            }
            break;
        }
        case hostport::TABLE_WRITE: {
            unsigned bank = (message.arg >> 16) & 1;
            unsigned offset = message.arg & 0xFFFF;
            for (unsigned i = 0; i < words.size(); ++i) tables[bank][offset + i] = words[i];
            table_words[bank] += unsigned(words.size());
            break;
        }
        case hostport::SCHED_WRITE: {
            uint32_t first = message.arg & 0xFFFFFF;
            for (unsigned e = 0; e < words.size() / 3; ++e) {
                uint32_t event = first + e;
                const uint32_t *w = &words[3 * e];
                sram[2 * event] = uint64_t(w[2] & 0xF) << 32 | w[0];
                sram[2 * event + 1] = uint64_t((w[2] >> 4) & 0xF) << 32 | w[1];
                sram_words[((2 * event) >> 19) & 1] += 2;
            }
            break;
        }
        case hostport::LOG_START:
            log_to = current_source;
            break;
        default:
            break;
        }
    }

    static bool local(unsigned address) { return address >= 0x040 && address <= 0x042; }

    // ------------------------------------------------------------------------
    // Running
    // ------------------------------------------------------------------------
    void step() {
        bench.step();
        while (!bench.sent.empty()) {
            std::vector<uint8_t> bytes = bench.sent.front();
            bench.sent.pop_front();
            received(bytes);
        }
    }

    void run(uint64_t cycles) {
        uint64_t end = bench.eth_cycles + cycles;
        while (bench.eth_cycles < end) step();
    }

    // Waits until every expected response has arrived, then a while longer
    // for anything that must not arrive.
    bool drain(uint64_t limit = 4000000) {
        uint64_t end = bench.eth_cycles + limit;
        while ((!expected.empty() || !bench.wire_idle()) && bench.eth_cycles < end) step();
        if (!expected.empty()) {
            fail(expected.front().where + ": response never sent");
            expected.clear();
            return false;
        }
        run(3000);
        return true;
    }

    // ------------------------------------------------------------------------
    // Frames from the port
    // ------------------------------------------------------------------------
    void received(const std::vector<uint8_t> &bytes) {
        if (bytes.size() < 8 || bytes[7] != 0xD5 ||
            !std::all_of(bytes.begin(), bytes.begin() + 7, [](uint8_t b) { return b == 0x55; })) {
            fail("frame without a preamble and SFD");
            return;
        }
        std::vector<uint8_t> body(bytes.begin() + 8, bytes.end());
        Frame frame = parse_sent_frame(body);
        if (!frame.error.empty()) {
            fail("sent frame: " + frame.error);
            return;
        }
        if (frame.source_mac != port.mac) fail("source MAC " + hex(frame.source_mac));
        if (frame.type == 0x0806) {
            arp_replies.push_back(frame);
            return;
        }
        if (frame.source_ip != port.ip) fail("source IP " + hex(frame.source_ip));
        if (frame.source_port == REQUEST_PORT) {
            response_frame(frame);
        } else if (frame.source_port == LOG_PORT) {
            log_frame(frame);
        } else {
            fail("source port " + std::to_string(frame.source_port));
        }
    }

    void response_frame(const Frame &frame) {
        ++responses;
        if (expected.empty()) {
            fail("a response that the reference does not send: " + describe(frame.payload));
            return;
        }
        Expected want = expected.front();
        expected.pop_front();
        if (frame.payload != want.payload)
            fail(want.where + ": response " + describe(frame.payload) + ", expected " +
                 describe(want.payload));
        if (frame.dest_mac != want.to.mac || frame.dest_ip != want.to.ip ||
            frame.dest_port != want.to.port)
            fail(want.where + ": response sent to another station");
        if (want.moves_port) port = want.new_port;
    }

    void log_frame(const Frame &frame) {
        const std::vector<uint8_t> &p = frame.payload;
        ++log_frames;
        if (p.size() < 16 || get16(p, 0) != 0x4450 || p[2] != 0x01) {
            fail("log frame header");
            return;
        }
        if (frame.dest_mac != log_to.mac || frame.dest_ip != log_to.ip ||
            frame.dest_port != log_to.port)
            fail("log frame sent to another station");
        uint32_t sequence = get32(p, 4);
        if (sequence != next_log_seq)
            fail("LOG_SEQ " + std::to_string(sequence) + ", expected " + std::to_string(next_log_seq));
        next_log_seq = sequence + 1;
        unsigned count = get16(p, 8);
        if (get16(p, 10) != 0) fail("log frame bytes 10 and 11 not zero");
        if (get32(p, 12) != bench.dropped) fail("DROPPED " + std::to_string(get32(p, 12)));
        if (p[3] == 0xC1) {
            if (count != 0 || p.size() != 32) {
                fail("acknowledgement frame size");
                return;
            }
            if (expected_acks.empty()) {
                fail("swap acknowledgement without a swap");
                return;
            }
            std::array<uint32_t, 4> want = expected_acks.front();
            expected_acks.pop_front();
            for (int i = 0; i < 4; ++i)
                if (get32(p, 16 + 4 * i) != want[i]) fail("acknowledgement word " + std::to_string(i));
            ++ack_frames;
        } else if (p[3] == 0xC0) {
            if (count < 1 || count > 88 || p.size() != 16 + 16 * count) {
                fail("log frame COUNT " + std::to_string(count));
                return;
            }
            for (unsigned r = 0; r < count; ++r) {
                if (records_sent.empty()) {
                    fail("a log record that was never given to the port");
                    return;
                }
                Record want = records_sent.front();
                records_sent.pop_front();
                for (int i = 0; i < 4; ++i)
                    if (get32(p, 16 + 16 * r + 4 * i) != want.words[i])
                        fail("log record " + std::to_string(records_logged) + " word " + std::to_string(i));
                ++records_logged;
            }
            log_counts.push_back(count);
            log_times.push_back(bench.eth_cycles);
        } else {
            fail("log KIND " + hex(p[3]));
        }
    }

    void push_record(const Record &record) {
        bench.log_queue.push_back(record);
        records_sent.push_back(record);
    }

    // ------------------------------------------------------------------------
    // Environment events
    // ------------------------------------------------------------------------
    void event(const std::string &event_name, unsigned back = 0) {
        size_t acks_before = bench.env.acks.size();
        if (event_name == "port-reset") {
            bench.reset(DOMAIN_TX, 20);
            reference.port_reset();
            next_log_seq = 0;
            port = Station{PORT_MAC, PORT_IP, REQUEST_PORT};
            next_port = port;
            bench.run(100);
            return;
        }
        bench.env.event(event_name, back);
        if (event_name == "loss") reference.card_clock_stops();
        else if (event_name == "reset") reference.core_reset();
        else if (event_name == "release") reference.core_release(back);
        else if (event_name == "stream") reference.stream_start();
        else if (event_name == "frame") reference.frame_start();
        else if (event_name == "checkpoint") reference.checkpoint();
        else if (event_name == "stop") reference.link_stops();
        else if (event_name == "fetch") reference.prefetch_reads();
        else if (event_name == "confirm") reference.event_confirmed();
        else if (event_name == "wrap") reference.loop_wraps();
        if (bench.env.acks.size() != acks_before && reference.logging()) {
            const hostport::SwapAck &ack = bench.env.acks.back();
            uint32_t word0 = ack.bank | (bench.env.acks_settling.back() ? 0x200u : 0u);
            expected_acks.push_back({word0, ack.count, ack.stream, ack.frame});
        }
        bench.run(50);
    }

    // ------------------------------------------------------------------------
    // State against the reference
    // ------------------------------------------------------------------------
    void compare_state(bool exact_counts = true) {
        for (const std::string &error : bench.env.errors) fail(error);
        bench.env.errors.clear();
        if (bench.executed != reference.executed())
            fail("executed " + std::to_string(bench.executed) + ", reference " +
                 std::to_string(reference.executed()));
        if (bench.top->probe_last_seq != reference.last_seq()) fail("LAST_SEQ differs");
        if (bool(bench.top->probe_cache_valid) != reference.cache_valid()) fail("CACHE_VALID differs");
        if (bool(bench.top->probe_logging) != reference.logging()) fail("logging differs");
        if (bench.env.active != reference.active_bank() || bench.env.pending != reference.swap_pending() ||
            bench.env.settling() != reference.settling())
            fail("bank state differs from the reference");
        if (bench.env.acks.size() != reference.acks().size()) fail("swap count differs");
        for (unsigned half = 0; half < 2; ++half)
            if (bench.env.half_busy(half) != reference.half_busy(half)) fail("half busy state differs");
        for (const auto &entry : registers)
            if (bench.env.registers[entry.first] != entry.second ||
                reference.register_value(uint16_t(entry.first)) != entry.second)
                fail("register " + hex(entry.first));
        for (unsigned bank = 0; bank < 2; ++bank)
            if (bench.tables[bank] != tables[bank]) fail("bank " + std::to_string(bank) + " contents");
        if (bench.sram != sram) fail("SRAM contents");
        if (exact_counts) {
            if (bench.env.register_writes != bus_writes)
                fail("register bus writes " + std::to_string(bench.env.register_writes) +
                     ", expected " + std::to_string(bus_writes));
            if (bench.env.register_reads != bus_reads)
                fail("register bus reads " + std::to_string(bench.env.register_reads) +
                     ", expected " + std::to_string(bus_reads));
            for (unsigned bank = 0; bank < 2; ++bank)
                if (bench.table_words[bank] != table_words[bank])
                    fail("bank " + std::to_string(bank) + " took " +
                         std::to_string(bench.table_words[bank]) + " words, expected " +
                         std::to_string(table_words[bank]));
            for (unsigned half = 0; half < 2; ++half)
                if (bench.sram_words[half] != sram_words[half])
                    fail("SRAM half " + std::to_string(half) + " took " +
                         std::to_string(bench.sram_words[half]) + " words, expected " +
                         std::to_string(sram_words[half]));
        }
        for (const std::string &error : bench.errors) fail(error);
        bench.errors.clear();
    }

    // Check line of a trace: the trace's values against the port and the
    // environment that it drives
    void check_line(const Line &line) {
        auto flag = [](const std::string &text) {
            if (text == "yes") return 1u;
            if (text == "no") return 0u;
            throw TraceError("expected yes or no, not '" + text + "'");
        };
        auto compare = [&](const std::string &key, uint32_t want, uint32_t got) {
            if (want != got)
                trace_mismatches.push_back(where + ": " + key + " " + std::to_string(got) +
                                           " (trace " + std::to_string(want) + ")");
        };
        Environment &env = bench.env;
        for (const auto &entry : line.fields) {
            const std::string &key = entry.first;
            const std::string &value = entry.second;
            if (key == "last_seq") compare(key, parse_number(value), bench.top->probe_last_seq);
            else if (key == "cache_valid") compare(key, flag(value), bench.top->probe_cache_valid);
            else if (key == "executed") compare(key, parse_number(value), bench.executed);
            else if (key == "active") compare(key, parse_number(value), env.active);
            else if (key == "pending") compare(key, flag(value), env.pending);
            else if (key == "settling") compare(key, flag(value), env.settling());
            else if (key == "frame") compare(key, parse_number(value), env.frame);
            else if (key == "core_bank") compare(key, parse_number(value), env.core_bank());
            else if (key == "bank0_writes") compare(key, parse_number(value), reference.table_writes(0));
            else if (key == "bank1_writes") compare(key, parse_number(value), reference.table_writes(1));
            else if (key == "half0_writes") compare(key, parse_number(value), reference.sched_writes(0));
            else if (key == "half1_writes") compare(key, parse_number(value), reference.sched_writes(1));
            else if (key == "half0_busy") compare(key, flag(value), env.half_busy(0));
            else if (key == "half1_busy") compare(key, flag(value), env.half_busy(1));
            else if (key == "active_half") compare(key, parse_number(value), env.active_half);
            else if (key == "logging") compare(key, flag(value), bench.top->probe_logging);
            else if (key == "acks") compare(key, parse_number(value), unsigned(env.acks.size()));
            else if (key == "ack") {
                std::string got = "none";
                if (!env.acks.empty()) {
                    const hostport::SwapAck &ack = env.acks.back();
                    got = std::to_string(ack.bank) + "/" + std::to_string(ack.count) + "/" +
                          std::to_string(ack.stream) + "/" + std::to_string(ack.frame);
                }
                if (got != value) trace_mismatches.push_back(where + ": ack " + got + " (trace " + value + ")");
            } else {
                throw TraceError("unknown check '" + key + "'");
            }
        }
    }

    void fail(const std::string &text) {
        if (failures.size() < 30) failures.push_back(text);
    }

    static std::string describe(const std::vector<uint8_t> &payload) {
        Response response;
        std::string error;
        if (!hostport::decode_response(payload, &response, &error)) return "(" + error + ")";
        std::string text = "seq " + std::to_string(response.seq) + " " +
                           hostport::opcode_name(response.opcode) + " " +
                           hostport::status_name(response.status) + " expect " +
                           std::to_string(response.expect) + " words " +
                           std::to_string(response.words.size());
        if (response.flags) text += " fresh";
        return text;
    }

    Bench bench;
    std::string where;
    Port reference;
    Station host{0x020000000099ull, 0xC0A80164u, 40001};
    Station current_source = host;
    Station port{PORT_MAC, PORT_IP, REQUEST_PORT};
    Station next_port{PORT_MAC, PORT_IP, REQUEST_PORT};
    Station log_to{0, 0, 0};
    std::deque<Expected> expected;
    std::vector<std::string> failures;
    std::vector<std::string> trace_mismatches;
    std::vector<Frame> arp_replies;
    std::vector<unsigned> log_counts;
    std::vector<uint64_t> log_times;
    std::deque<Record> records_sent;
    std::deque<std::array<uint32_t, 4>> expected_acks;
    unsigned records_logged = 0;
    unsigned log_frames = 0;
    unsigned ack_frames = 0;
    uint32_t next_log_seq = 0;
    unsigned responses = 0;
    unsigned retransmissions = 0;

    unsigned bus_reads = 0;
    unsigned bus_writes = 0;
    std::map<unsigned, uint32_t> registers;
    std::array<std::vector<uint32_t>, 2> tables{std::vector<uint32_t>(1024), std::vector<uint32_t>(1024)};
    std::array<unsigned, 2> table_words{};
    std::map<uint32_t, uint64_t> sram;
    std::array<unsigned, 2> sram_words{};
};

// ============================================================================
// Traces
// ============================================================================
struct Result {
    std::string name;
    bool pass = false;
    std::string detail;
    std::vector<std::string> notes;
};

Result run_trace(VerilatedContext *context, unsigned seed, const std::string &path) {
    Result result;
    result.name = path;
    std::ifstream input(path);
    if (!input) {
        result.detail = "cannot open";
        return result;
    }
    Session session(context, seed);
    bool expect_failure = false;
    unsigned requests = 0;
    unsigned checks = 0;
    unsigned holds = 0;
    unsigned number = 0;
    Line line;

    try {
        while (read_line(input, number, &line)) {
            const std::string &kind = line.tokens[0];
            session.where = path + ":" + std::to_string(line.number);
            if (kind == "expect-failure") {
                expect_failure = true;
            } else if (kind == "request") {
                Request message = build_request(line);
                std::vector<uint8_t> reply;
                bool sent = session.request(message, &reply);
                ++requests;
                Line answer;
                if (!read_line(input, number, &answer) || answer.tokens[0] != "response")
                    throw TraceError("request without its response line");
                std::string mismatch = check_response(answer, sent, reply);
                if (!mismatch.empty())
                    session.trace_mismatches.push_back(session.where + ": reference " + mismatch);
                ++checks;
            } else if (kind == "event") {
                unsigned back = 0;
                if (line.tokens.size() == 3 && line.fields.count("checkpoint"))
                    back = parse_number(line.fields.at("checkpoint"));
                else if (line.tokens.size() != 2)
                    throw TraceError("event takes a name and at most checkpoint=N");
                session.drain();
                session.event(line.tokens[1], back);
            } else if (kind == "check") {
                session.drain();
                session.compare_state();
                session.check_line(line);
                ++checks;
            } else if (kind == "wait") {
                while (!session.bench.wire_idle()) session.step();
                session.run(parse_number(line.tokens.at(1)));
            } else if (kind == "hold") {
                parse_number(line.tokens.at(1));
                ++holds;
            } else {
                throw TraceError("unknown line kind '" + kind + "'");
            }
        }
        session.drain();
        session.compare_state();
    } catch (const std::exception &error) {
        session.fail(std::string("trace: ") + error.what());
    }

    if (checks == 0) session.fail("trace checks nothing");
    bool trace_ok = session.trace_mismatches.empty();
    result.pass = session.failures.empty() && (expect_failure ? !trace_ok : trace_ok);
    result.detail = std::to_string(requests) + " requests, " + std::to_string(checks) + " checks, " +
                    std::to_string(session.responses) + " responses, " +
                    std::to_string(session.bench.decode_stalls) + " decode stall cycles";
    if (holds) result.detail += ", " + std::to_string(holds) + " hold lines not applied on the wire";
    if (expect_failure) result.detail += ", mismatch expected";
    result.notes = session.failures;
    if (!result.pass || expect_failure)
        for (const std::string &text : session.trace_mismatches) result.notes.push_back(text);
    return result;
}

// ============================================================================
// Scenarios
// ============================================================================
Request make(uint16_t seq, uint8_t opcode, uint32_t arg = 0, std::vector<uint32_t> words = {}) {
    Request message;
    message.seq = seq;
    message.opcode = opcode;
    message.arg = arg;
    message.words = std::move(words);
    return message;
}

std::vector<uint8_t> response_bytes(uint16_t seq, uint8_t opcode, uint8_t status,
                                    std::vector<uint32_t> words = {}) {
    Response response;
    response.seq = seq;
    response.opcode = opcode;
    response.status = status;
    response.expect = uint16_t(seq + 1);
    response.words = std::move(words);
    return hostport::encode_response(response);
}

// ARP requests for the port's address, broadcast and unicast, and others
void scenario_arp(Session &s) {
    Station other{0x02000000BEEFull, 0xC0A80107u, 1234};
    s.where = "ARP broadcast";
    s.bench.send(arp_request(s.host, 0xFFFFFFFFFFFFull, PORT_IP));
    s.run(2000);
    s.where = "ARP for another address";
    s.bench.send(arp_request(s.host, 0xFFFFFFFFFFFFull, PORT_IP + 1));
    s.run(2000);
    s.where = "ARP unicast";
    s.bench.send(arp_request(other, PORT_MAC, PORT_IP));
    s.run(2000);
    s.where = "ARP to another MAC";
    s.bench.send(arp_request(other, 0x020000001111ull, PORT_IP));
    s.run(2000);
    if (s.arp_replies.size() != 2) {
        s.fail("ARP replies: " + std::to_string(s.arp_replies.size()) + ", expected 2");
        return;
    }
    const Station *asked[2] = {&s.host, &other};
    for (int i = 0; i < 2; ++i) {
        const Frame &reply = s.arp_replies[i];
        if (reply.arp_operation != 2 || reply.dest_mac != asked[i]->mac ||
            reply.arp_sender_mac != PORT_MAC || reply.arp_sender_ip != PORT_IP ||
            reply.arp_target_mac != asked[i]->mac || reply.arp_target_ip != asked[i]->ip)
            s.fail("ARP reply " + std::to_string(i) + " fields");
    }
    s.where = "request after ARP";
    s.request(make(0, hostport::NOP));
    s.drain();
    s.compare_state();
}

// Every frame that the port must drop carries a request that would be
// executed, and the next good request shows that none was.
void scenario_drops(Session &s) {
    std::vector<uint8_t> nop = hostport::encode_request(make(0, hostport::NOP));
    auto frame = [&](const FrameOptions &options, uint64_t mac = PORT_MAC, uint32_t ip = PORT_IP,
                     uint16_t udp_port = REQUEST_PORT) {
        return udp_frame(s.host, mac, ip, udp_port, nop, options);
    };
    FrameOptions plain;
    FrameOptions bad_fcs;
    bad_fcs.bad_fcs = true;
    FrameOptions bad_ip;
    bad_ip.bad_ip_checksum = true;
    FrameOptions bad_udp;
    bad_udp.bad_udp_checksum = true;
    FrameOptions fragment;
    fragment.fragment = true;
    FrameOptions padded;
    padded.extra_bytes = 1519 - 4 - 42 - unsigned(nop.size());
    std::vector<uint8_t> long_payload = nop;
    long_payload.resize(1473, 0);

    struct Case {
        const char *name;
        std::vector<uint8_t> bytes;
        int error_at;
    };
    std::vector<Case> cases = {
        {"bad FCS", frame(bad_fcs), -1},
        {"bad IPv4 header checksum", frame(bad_ip), -1},
        {"bad UDP checksum", frame(bad_udp), -1},
        {"wrong destination MAC", frame(plain, 0x024450000002ull), -1},
        {"broadcast destination MAC", frame(plain, 0xFFFFFFFFFFFFull), -1},
        {"wrong destination IP", frame(plain, PORT_MAC, PORT_IP + 1), -1},
        {"wrong UDP port", frame(plain, PORT_MAC, PORT_IP, LOG_PORT), -1},
        {"fragment", frame(fragment), -1},
        {"receive error", frame(plain), 30},
        {"frame of 1,519 bytes", frame(padded), -1},
        {"datagram of 1,473 bytes", udp_frame(s.host, PORT_MAC, PORT_IP, REQUEST_PORT, long_payload), -1},
    };
    if (cases[9].bytes.size() != 1519) s.fail("the oversize case is not 1,519 bytes");

    for (const Case &c : cases) {
        s.where = c.name;
        s.bench.send(c.bytes, c.error_at);
        s.run(2500);
        if (s.responses != 0 || s.bench.executed != 0) {
            s.fail(std::string(c.name) + ": frame not dropped");
            return;
        }
    }

    // Message drops, which the reference makes as well
    std::vector<uint8_t> short_payload = nop;
    short_payload.resize(11);
    s.where = "payload shorter than the header";
    s.bench.send(udp_frame(s.host, PORT_MAC, PORT_IP, REQUEST_PORT, short_payload));
    Request magic = make(0, hostport::NOP);
    magic.magic = 0x4451;
    s.where = "wrong MAGIC";
    if (s.request(magic)) s.fail("the reference answers a wrong MAGIC");
    s.where = "opcode bit 7";
    if (s.request(make(0, 0x81))) s.fail("the reference answers opcode 0x81");
    s.run(3000);

    // A frame of exactly 1,518 bytes without a UDP checksum is taken
    s.where = "frame of 1,518 bytes";
    padded.extra_bytes -= 1;
    padded.udp_checksum = false;
    s.request(make(0, hostport::NOP), nullptr, nullptr, padded);
    s.drain();
    s.compare_state();
}

// A retransmission right behind a long original, and the next request right
// behind a new one
void scenario_behind(Session &s) {
    std::vector<uint32_t> values;
    for (unsigned i = 0; i < 256; ++i) values.push_back(0x10000u + i * 0x101u);
    s.where = "load 256 registers";
    s.request(make(0, hostport::REG_WRITE, 0x100, values));
    s.drain();

    s.where = "REG_READ of 256 and its retransmission";
    Request read = make(1, hostport::REG_READ, 256u << 16 | 0x100);
    s.request(read);
    s.request(read);
    s.drain();
    s.compare_state();
    unsigned stalls_first = s.bench.decode_stalls;

    s.where = "REG_READ of 256 and a NOP behind it";
    s.request(make(2, hostport::REG_READ, 256u << 16 | 0x100));
    s.request(make(3, hostport::NOP));
    s.drain();
    s.compare_state();
    if (stalls_first == 0 || s.bench.decode_stalls == stalls_first)
        s.fail("the decode stall never held a request");
}

// Register access, including the port's own address registers
void scenario_registers(Session &s) {
    s.where = "own address registers after reset";
    std::vector<uint8_t> reply;
    s.request(make(0, hostport::REG_READ, 3u << 16 | 0x040), &reply);
    s.expected.back().payload =
        response_bytes(0, hostport::REG_READ, hostport::OK, {0x0244, 0x50000001, 0xC0A8010A});
    s.drain();

    s.where = "registers across the address registers";
    s.request(make(1, hostport::REG_WRITE, 0x020, {1, 2, 3, 4, 5, 6, 7, 8}));
    s.request(make(2, hostport::REG_WRITE, 0x03E, {0xAA, 0xBB}));
    s.request(make(3, hostport::REG_READ, 8u << 16 | 0x020));
    s.request(make(4, hostport::REG_READ, 4u << 16 | 0x03E));
    s.expected.back().payload =
        response_bytes(4, hostport::REG_READ, hostport::OK, {0xAA, 0xBB, 0x0244, 0x50000001});
    s.drain();

    s.where = "new IPv4 address";
    s.request(make(5, hostport::REG_WRITE, 0x042, {0xC0A8014D}));
    s.drain();
    if (s.port.ip != 0xC0A8014D) s.fail("the port did not move to its new address");
    s.where = "request to the old address";
    s.bench.send(udp_frame(s.host, PORT_MAC, PORT_IP, REQUEST_PORT,
                           hostport::encode_request(make(6, hostport::NOP))));
    s.run(3000);
    s.where = "request to the new address";
    s.request(make(6, hostport::NOP));
    s.drain();

    s.where = "new MAC address";
    s.request(make(7, hostport::REG_WRITE, 0x040, {0x0246, 0x12345678}));
    s.drain();
    s.where = "ARP at the new addresses";
    s.bench.send(arp_request(s.host, 0xFFFFFFFFFFFFull, 0xC0A8014D));
    s.run(3000);
    if (s.arp_replies.size() != 1 || s.arp_replies[0].arp_sender_mac != 0x024612345678ull ||
        s.arp_replies[0].arp_sender_ip != 0xC0A8014D)
        s.fail("ARP reply at the new addresses");
    s.where = "read back";
    s.request(make(8, hostport::REG_READ, 3u << 16 | 0x040));
    s.request(make(9, hostport::REG_READ, 1u << 16 | 0xFFF));
    s.drain();
    s.compare_state();
}

// Largest table and schedule writes, and both halves and single mode
void scenario_bulk(Session &s) {
    std::mt19937 random(7);
    auto words = [&](unsigned count, bool event_layout) {
        std::vector<uint32_t> list;
        for (unsigned i = 0; i < count; ++i) {
            uint32_t value = random();
            if (event_layout && i % 3 == 2) value &= 0xFF;
            list.push_back(value);
        }
        return list;
    };
    uint16_t seq = 0;
    s.where = "TABLE_WRITE of 365 words";
    s.request(make(seq++, hostport::TABLE_WRITE, 1u << 16 | 0, words(365, false)));
    s.where = "TABLE_WRITE to the end of the bank";
    s.request(make(seq++, hostport::TABLE_WRITE, 1u << 16 | 365, words(147, false)));
    s.where = "TABLE_WRITE into the active bank";
    s.request(make(seq++, hostport::TABLE_WRITE, 0u << 16 | 0, words(4, false)));
    s.where = "SCHED_WRITE of 121 events";
    s.request(make(seq++, hostport::SCHED_WRITE, 0, words(363, true)));
    s.where = "SCHED_WRITE to the end of half 0";
    s.request(make(seq++, hostport::SCHED_WRITE, 262144 - 121, words(363, true)));
    s.where = "SCHED_WRITE at the start of half 1";
    s.request(make(seq++, hostport::SCHED_WRITE, 262144, words(363, true)));
    s.where = "SCHED_WRITE across the halves";
    s.request(make(seq++, hostport::SCHED_WRITE, 262144 - 1, words(6, true)));
    s.drain();
    s.compare_state();

    s.where = "single mode";
    s.request(make(seq++, hostport::REG_WRITE, 0x010, {0x2}));
    s.request(make(seq++, hostport::SCHED_WRITE, 262144 - 60, words(363, true)));
    s.request(make(seq++, hostport::SCHED_WRITE, 524288 - 121, words(363, true)));
    s.request(make(seq++, hostport::SCHED_WRITE, 524288 - 120, words(363, true)));
    s.drain();
    s.compare_state();
}

// Log frames: a full frame, a frame sent by its wait, acknowledgements, the
// stream stopped and started again, and DROPPED
void scenario_log(Session &s) {
    std::mt19937 random(11);
    auto push = [&](unsigned count) {
        for (unsigned i = 0; i < count; ++i) {
            Record record;
            for (uint32_t &word : record.words) word = random();
            s.push_record(record);
        }
    };
    s.bench.dropped = 3;
    s.where = "records before LOG_START";
    push(4);
    s.run(2000);
    if (s.log_frames != 0 || s.bench.log_taken != 0) s.fail("records taken while the stream is off");

    s.where = "LOG_START";
    s.request(make(0, hostport::LOG_START));
    s.drain();
    s.where = "full frame";
    push(84);
    s.run(20000);
    if (s.log_counts.size() != 1 || s.log_counts[0] != 88) s.fail("first frame not full");

    s.where = "frame by its wait";
    push(5);
    uint64_t pushed_at = s.bench.eth_cycles;
    s.run(20000);
    if (s.log_counts.size() != 2 || s.log_counts[1] != 5) {
        s.fail("no frame after the wait");
    } else {
        uint64_t waited = s.log_times[1] - pushed_at;
        if (waited < 12500 || waited > 12500 + 400)
            s.fail("frame sent " + std::to_string(waited) + " cycles after its first record");
    }

    s.where = "swap acknowledgement";
    s.bench.dropped = 9;
    s.event("release");
    s.event("stream");
    s.request(make(1, hostport::BANK_SWAP, 1));
    s.drain();
    s.event("frame");
    s.run(3000);
    if (s.ack_frames != 1) s.fail("no acknowledgement frame");

    s.where = "LOG_STOP";
    s.request(make(2, hostport::LOG_STOP));
    s.drain();
    push(10);
    s.request(make(3, hostport::BANK_SWAP, 0));
    s.drain();
    s.event("frame");
    s.run(20000);
    if (s.log_counts.size() != 2) s.fail("log frame while the stream is off");
    // The reference numbers only acknowledgements, so the word that this
    // LOG_START returns is taken from the frames seen.
    s.where = "LOG_START again";
    s.request(make(4, hostport::LOG_START));
    s.expected.back().payload = response_bytes(4, hostport::LOG_START, hostport::OK, {s.next_log_seq});
    s.drain();
    s.run(20000);
    s.where = "burst of 200 records";
    push(200);
    s.run(60000);
    if (!s.records_sent.empty())
        s.fail(std::to_string(s.records_sent.size()) + " records never logged");
    if (s.ack_frames != 1) s.fail("acknowledgement of a swap taken while the stream was off");

    // Swaps every 21 us from 20 us after the record for 600 us
    s.where = "frame by its wait across acknowledgements";
    push(1);
    pushed_at = s.bench.eth_cycles;
    size_t frames_before = s.log_counts.size();
    unsigned acks_before = s.ack_frames;
    uint16_t seq = 5;
    unsigned bank = 1;
    s.run(2500);
    while (s.bench.eth_cycles - pushed_at < 75000) {
        uint64_t swap_at = s.bench.eth_cycles;
        s.request(make(seq++, hostport::BANK_SWAP, bank));
        s.drain();
        s.event("frame");
        bank ^= 1;
        while (s.bench.eth_cycles - swap_at < 2625) s.step();
    }
    s.run(20000);
    if (s.ack_frames - acks_before < 20) s.fail("too few acknowledgements");
    if (s.log_counts.size() != frames_before + 1 || s.log_counts.back() != 1) {
        s.fail("no frame after the wait");
    } else {
        uint64_t waited = s.log_times.back() - pushed_at;
        if (waited < 12500 || waited > 12500 + 400)
            s.fail("frame sent " + std::to_string(waited) + " cycles after its record");
    }
    s.drain();
    s.compare_state();
}

// Unknown opcode with a LENGTH that differs from its payload. The status
// table puts BAD_OPCODE first, and the reference checks LENGTH before the
// opcode, so the expectation here is the table's.
void scenario_status_order(Session &s) {
    Request message = make(0, 0x55, 0, {0x1});
    std::vector<uint8_t> payload = hostport::encode_request(message);
    payload[7] = 8;
    s.where = "unknown opcode with a wrong LENGTH";
    s.request_payload(payload, message);
    s.expected.back().payload = response_bytes(0, 0x55, hostport::BAD_OPCODE);
    s.where = "known opcode with a wrong LENGTH";
    Request nop = make(1, hostport::NOP, 0, {0x1});
    payload = hostport::encode_request(nop);
    payload[7] = 8;
    s.request_payload(payload, nop);
    s.where = "LENGTH not a multiple of 4";
    Request write = make(2, hostport::REG_WRITE, 0x020, {0x1});
    payload = hostport::encode_request(write);
    payload.pop_back();
    payload[7] = 3;
    s.request_payload(payload, write);
    s.drain();
    s.compare_state();
}

// Each reset alone in mid-traffic, with traffic at once after its release
void scenario_resets(Session &s) {
    std::mt19937 random(5);
    auto run_until = [&](const std::function<bool()> &done, uint64_t limit) {
        uint64_t end = s.bench.eth_cycles + limit;
        while (!done() && s.bench.eth_cycles < end) s.step();
        return done();
    };

    // clk_ctrl in a long register write. The register model keeps its
    // contents, so every word must arrive, the interrupted access at most
    // twice.
    s.where = "clk_ctrl reset in a REG_WRITE";
    std::vector<uint32_t> values;
    for (unsigned i = 0; i < 200; ++i) values.push_back(random());
    s.request(make(0, hostport::REG_WRITE, 0x200, values));
    if (!run_until([&] { return s.bench.env.register_writes >= 60; }, 40000))
        s.fail("REG_WRITE never reached the bus");
    s.bench.reset(DOMAIN_CTRL, 6);
    s.drain();
    for (unsigned i = 0; i < 200; ++i)
        if (s.bench.env.registers[0x200 + i] != values[i]) s.fail("register lost at a clk_ctrl reset");
    if (s.bench.env.register_writes < 200 || s.bench.env.register_writes > 201)
        s.fail("clk_ctrl reset: " + std::to_string(s.bench.env.register_writes) + " bus writes");
    s.bus_writes = s.bench.env.register_writes;

    // clk_sram in a schedule write, which is written again from its first
    // event once the FIFO opens
    s.where = "clk_sram reset in a SCHED_WRITE";
    s.bench.sram_grant_percent = 5;
    std::vector<uint32_t> events;
    for (unsigned i = 0; i < 363; ++i) events.push_back(i % 3 == 2 ? random() & 0xFF : random());
    s.request(make(1, hostport::SCHED_WRITE, 1000, events));
    if (!run_until([&] { return s.bench.sram_words[0] >= 40; }, 40000))
        s.fail("SCHED_WRITE never reached the SRAM port");
    s.bench.reset(DOMAIN_SRAM, 4);
    s.bench.sram_grant_percent = 70;
    s.drain();
    s.sram_words = s.bench.sram_words;

    // clk_eth_rx in a frame, with the next frame starting at the release
    s.where = "clk_eth_rx reset in a frame";
    std::vector<uint32_t> table(300, 0x5A5A5A5A);
    s.bench.send(udp_frame(s.host, PORT_MAC, PORT_IP, REQUEST_PORT,
                           hostport::encode_request(make(2, hostport::TABLE_WRITE, 1u << 16, table))));
    std::vector<uint8_t> nop_frame = udp_frame(s.host, PORT_MAC, PORT_IP, REQUEST_PORT,
                                               hostport::encode_request(make(2, hostport::NOP)));
    size_t nop_symbols = nop_frame.size() + 8 + 12;
    s.run(400);
    s.request(make(2, hostport::NOP));
    while (s.bench.rx_stream.size() > nop_symbols) {
        s.bench.reset(DOMAIN_RX, 2);
        s.step();
    }
    unsigned before = s.responses;
    uint64_t end = s.bench.eth_cycles + 20000;
    while (s.responses == before && s.bench.eth_cycles < end) s.step();
    if (s.responses == before) {
        ++s.retransmissions;
        s.bench.send(nop_frame);
    }
    s.drain();

    // clk_eth_tx in a table write that the table port holds up. The write
    // is not completed, and the sequence state starts again.
    s.where = "clk_eth_tx reset in a TABLE_WRITE";
    s.bench.table_ready_percent = 3;
    unsigned base = s.bench.table_words[1];
    std::vector<uint32_t> lost(300, 0x77777777);
    s.bench.send(udp_frame(s.host, PORT_MAC, PORT_IP, REQUEST_PORT,
                           hostport::encode_request(make(3, hostport::TABLE_WRITE, 1u << 16, lost))));
    if (!run_until([&] { return s.bench.table_words[1] >= base + 20; }, 40000))
        s.fail("TABLE_WRITE never reached the table port");
    s.bench.reset(DOMAIN_TX, 10);
    Record record;
    record.words = {1, 2, 3, 4};
    s.bench.log_queue.push_back(record);
    s.run(40);
    if (s.bench.log_taken != 0) s.fail("log record taken after a clk_eth_tx reset with the stream off");
    s.bench.log_queue.clear();
    s.bench.table_ready_percent = 80;
    s.run(3000);
    if (s.bench.table_words[1] >= base + 300) s.fail("TABLE_WRITE completed across the reset");
    s.reference.port_reset();
    s.table_words = s.bench.table_words;
    s.tables = s.bench.tables;

    s.where = "first request after the clk_eth_tx reset";
    s.request_until_answered(make(9, hostport::NOP));
    s.request_until_answered(make(0, hostport::TABLE_WRITE, 1u << 16, {0xABCD}));
    s.drain();
    s.compare_state();
}

// clk_eth_rx reset in the cycle that commits a request. The slot toggle
// must flip exactly once, so every request is answered once and none needs
// a retransmission.
void scenario_receive_reset(Session &s) {
    for (unsigned cycles = 1; cycles <= 4; ++cycles) {
        s.where = "clk_eth_rx reset of " + std::to_string(cycles) + " cycles at a commit";
        s.request(make(uint16_t(cycles), hostport::NOP));
        uint64_t end = s.bench.eth_cycles + 20000;
        while (!s.bench.top->probe_frame_commit && s.bench.eth_cycles < end) s.step();
        if (!s.bench.top->probe_frame_commit) {
            s.fail("request never committed");
            return;
        }
        s.bench.reset(DOMAIN_RX, cycles);
        if (!s.drain(40000)) return;
    }
    s.where = "requests after the clk_eth_rx resets";
    s.request(make(7, hostport::TABLE_WRITE, 1u << 16, {0x1234, 0x5678}));
    s.drain();
    s.compare_state();
}

using Scenario = void (*)(Session &);

const std::map<std::string, Scenario> SCENARIOS = {
    {"arp", scenario_arp},         {"drops", scenario_drops},   {"behind", scenario_behind},
    {"registers", scenario_registers}, {"bulk", scenario_bulk}, {"log", scenario_log},
    {"status-order", scenario_status_order}, {"resets", scenario_resets},
    {"receive-reset", scenario_receive_reset},
};

Result run_scenario(VerilatedContext *context, unsigned seed, const std::string &name) {
    Result result;
    result.name = "scenario " + name;
    Session session(context, seed);
    try {
        SCENARIOS.at(name)(session);
    } catch (const std::exception &error) {
        session.fail(std::string("scenario: ") + error.what());
    }
    result.pass = session.failures.empty();
    result.detail = std::to_string(session.responses) + " responses, " +
                    std::to_string(session.log_frames) + " log frames, " +
                    std::to_string(session.bench.decode_stalls) + " decode stall cycles, " +
                    std::to_string(session.retransmissions) + " retransmissions";
    result.notes = session.failures;
    return result;
}

}  // namespace

// ============================================================================
// Main
// ============================================================================
int main(int argc, char **argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    unsigned seed = 1;
    std::vector<std::string> traces;
    std::vector<std::string> scenarios;
    for (int i = 1; i < argc; ++i) {
        std::string arg = argv[i];
        if (arg.rfind("+seed=", 0) == 0) seed = unsigned(std::stoul(arg.substr(6)));
        else if (arg.rfind("+scenario=", 0) == 0) scenarios.push_back(arg.substr(10));
        else if (arg == "+scenarios") for (const auto &entry : SCENARIOS) scenarios.push_back(entry.first);
        else if (arg[0] != '+') traces.push_back(arg);
    }
    if (traces.empty() && scenarios.empty()) {
        std::fprintf(stderr, "usage: tb_host [+seed=N] [+scenarios] [+scenario=NAME] TRACE...\n");
        return 2;
    }

    unsigned failed = 0;
    std::vector<Result> results;
    for (const std::string &path : traces) results.push_back(run_trace(context.get(), seed, path));
    for (const std::string &name : scenarios) {
        if (!SCENARIOS.count(name)) {
            Result missing;
            missing.name = "scenario " + name;
            missing.detail = "unknown";
            results.push_back(missing);
            continue;
        }
        results.push_back(run_scenario(context.get(), seed, name));
    }
    for (const Result &result : results) {
        std::printf("%-4s %s  %s\n", result.pass ? "PASS" : "FAIL", result.name.c_str(),
                    result.detail.c_str());
        for (const std::string &note : result.notes) std::printf("     %s\n", note.c_str());
        failed += !result.pass;
    }
    std::printf("host %zu runs, %u failed, seed %u\n", results.size(), failed, seed);
    std::printf("%s\n", failed ? "FAIL" : "PASS");
    return failed ? 1 : 0;
}
