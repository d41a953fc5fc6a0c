// ============================================================================
// case_file.cpp  Top-level test case description
// ============================================================================
#include "case_file.h"

#include <algorithm>
#include <cstdlib>
#include <fstream>
#include <sstream>

#include "eth_host.h"

namespace tb {

namespace {

bool number(const std::string &word, uint64_t &value)
{
    if (word.empty() || word[0] == '-' || word[0] == '+')
        return false;
    char *end = nullptr;
    value = std::strtoull(word.c_str(), &end, 0);
    return *end == '\0';
}

bool real_number(const std::string &word, double &value)
{
    char *end = nullptr;
    value = std::strtod(word.c_str(), &end);
    return !word.empty() && *end == '\0';
}

bool point_of(const std::string &word, unsigned &point)
{
    static const char *const names[4] = {"stream", "scrambler", "fec", "wire"};
    for (unsigned i = 0; i < 4; ++i)
        if (word == names[i]) {
            point = i;
            return true;
        }
    return false;
}

}  // namespace

const char *domain_name(Domain domain)
{
    static const char *const names[7] = {"core", "gear", "sram", "ctrl", "", "eth_tx", "eth_rx"};
    return names[static_cast<unsigned>(domain)];
}

bool load_case(const std::string &path, Case &out, std::string *error)
{
    std::ifstream file(path);
    if (!file) {
        *error = path + ": cannot open";
        return false;
    }

    Case c;
    c.name = path.substr(path.find_last_of('/') + 1);
    c.name = c.name.substr(0, c.name.rfind(".case"));
    bool have_period = false;
    std::string text;
    unsigned line_number = 0;

    while (std::getline(file, text)) {
        ++line_number;
        text = text.substr(0, text.find('#'));
        std::istringstream stream(text);
        std::vector<std::string> w;
        for (std::string word; stream >> word;)
            w.push_back(word);
        if (w.empty())
            continue;

        auto bad = [&](const std::string &message) {
            *error = path + ":" + std::to_string(line_number) + ": " + message;
            return false;
        };
        auto count = [&](size_t low, size_t high) { return w.size() >= low && w.size() <= high; };
        uint64_t v[8] = {};
        double r[4] = {};
        const std::string &key = w[0];

        if (key == "tables" && count(2, 2)) {
            c.tables_path = w[1];
        } else if (key == "rate" && count(2, 2) &&
                   (w[1] == "rbr" || w[1] == "hbr" || w[1] == "uhbr10")) {
            c.uhbr = w[1] == "uhbr10";
            c.rbr = w[1] == "rbr";
        } else if (key == "fec" && count(2, 2) && (w[1] == "on" || w[1] == "off")) {
            c.config.fec = w[1] == "on";
        } else if (key == "skew" && count(5, 5)) {
            for (unsigned lane = 0; lane < 4; ++lane) {
                if (!number(w[1 + lane], v[lane]) || v[lane] > 2047)
                    return bad("skew is four numbers from 0 to 2047");
                c.config.skew[lane] = static_cast<unsigned>(v[lane]);
            }
        } else if ((key == "align" || key == "tps1" || key == "tps2") && count(2, 2)) {
            if (!number(w[1], v[0]) || v[0] == 0 || v[0] > 65535)
                return bad(key + " takes a cycle count");
            unsigned &field = key == "align" ? c.config.align_len
                            : key == "tps1"  ? c.config.tps1_len
                                             : c.config.tps2_len;
            field = static_cast<unsigned>(v[0]);
        } else if (key == "words" && count(2, 2) && number(w[1], v[0])) {
            c.words = v[0];
        } else if (key == "card_ppm" && count(3, 3) && real_number(w[1], r[0]) &&
                   real_number(w[2], r[1]) && r[1] > 0) {
            c.card_ppm_amplitude = r[0];
            c.card_ppm_period_us = r[1];
        } else if (key == "card_offset" && count(2, 2) && real_number(w[1], r[0])) {
            c.card_ppm_offset = r[0];
        } else if (key == "osc_ppm" && count(2, 2) && real_number(w[1], r[0])) {
            c.osc_ppm = r[0];
        } else if (key == "timeout" && count(2, 2) && real_number(w[1], r[0]) && r[0] > 0) {
            c.timeout_us = r[0];
        } else if (key == "period" && count(2, 2) && number(w[1], v[0]) && v[0] > 0) {
            c.schedule.period = v[0];
            have_period = true;
        } else if (key == "gen" && count(2, 2) && number(w[1], v[0]) && v[0] < 256) {
            c.schedule.gen = static_cast<uint8_t>(v[0]);
        } else if (key == "event" && count(6, 8)) {
            // A trailing neutral or unbalanced states the fault-free code
            if (w.back() == "neutral" || w.back() == "unbalanced") {
                CodeRequirement requirement;
                requirement.neutral = w.back() == "neutral";
                w.pop_back();
                if (!number(w[1], requirement.position) || !number(w[2], v[7]) || v[7] > 3)
                    return bad("an event is: position lane point mask tag [reserved] [neutral|unbalanced]");
                requirement.lane = static_cast<unsigned>(v[7]);
                c.requirements.push_back(requirement);
            }
            if (w.size() > 7)
                return bad("an event is: position lane point mask tag [reserved] [neutral|unbalanced]");
            dpm::Event e;
            unsigned point = 0;
            if (!number(w[1], v[0]) || !number(w[2], v[1]) || v[1] > 3 || !point_of(w[3], point) ||
                !number(w[4], v[2]) || v[2] > 0x3FF || !number(w[5], v[3]) || v[3] > 0xFFFF)
                return bad("an event is: position lane point mask tag [reserved]");
            if (w.size() == 7 && (!number(w[6], v[4]) || v[4] > 3))
                return bad("reserved is 0 to 3");
            e.pos = v[0];
            e.lane = static_cast<unsigned>(v[1]);
            e.point = point;
            e.mask = static_cast<uint16_t>(v[2]);
            e.tag = static_cast<uint16_t>(v[3]);
            e.reserved = static_cast<unsigned>(v[4]);
            c.schedule.events.push_back(e);
        } else if (key == "dense" && w.size() >= 5) {
            // dense spacing first count point:mask ...
            if (!number(w[1], v[0]) || !number(w[2], v[1]) || !number(w[3], v[2]) || v[0] == 0)
                return bad("dense takes: spacing first count point:mask ...");
            std::vector<std::pair<unsigned, uint16_t>> kinds;
            for (size_t i = 4; i < w.size(); ++i) {
                size_t colon = w[i].find(':');
                unsigned point = 0;
                if (colon == std::string::npos || !point_of(w[i].substr(0, colon), point) ||
                    !number(w[i].substr(colon + 1), v[3]) || v[3] > 0x3FF)
                    return bad("dense points are written point:mask");
                kinds.push_back({point, static_cast<uint16_t>(v[3])});
            }
            for (uint64_t i = 0; i < v[2]; ++i)
                for (unsigned lane = 0; lane < 4; ++lane) {
                    dpm::Event e;
                    e.pos = v[1] + i * v[0] + 7 * lane;
                    e.lane = lane;
                    e.point = kinds[(i + lane) % kinds.size()].first;
                    e.mask = kinds[(i + lane) % kinds.size()].second;
                    e.tag = static_cast<uint16_t>(c.schedule.events.size());
                    c.schedule.events.push_back(e);
                }
        } else if (key == "train" && count(5, 5)) {
            dpm::TrainEvent t;
            if (!number(w[1], v[0]) || v[0] > 3 || !number(w[2], v[1]) || v[1] < 1 || v[1] > 4 ||
                !number(w[3], v[2]) || v[2] > 0xFFFFF || !number(w[4], v[3]) || v[3] > 0x3FF)
                return bad("train takes: lane pattern offset mask");
            if (c.train.size() == 4)
                return bad("four training entries at most");
            t.lane = static_cast<unsigned>(v[0]);
            t.pattern = static_cast<unsigned>(v[1]);
            t.offset = static_cast<uint32_t>(v[2]);
            t.mask = static_cast<uint16_t>(v[3]);
            c.train.push_back(t);
        } else if (key == "expect" && count(2, 2) && w[1] == "disparity_change") {
            c.disparity_change = true;
        } else if (key == "expect" && count(5, 5) && w[1] == "sink") {
            SinkExpectation expectation;
            static const char *const kinds[] = {"errors", "code",      "corrected", "resets", "changed",
                                                "syndromes", "sync", "seen", "quiet"};
            bool known = false;
            for (const char *kind : kinds)
                known = known || w[3] == kind;
            if (!number(w[2], v[0]) || v[0] > 3 || !number(w[4], expectation.count) || !known)
                return bad("expect sink LANE KIND COUNT, KIND errors, code, corrected or resets, or in "
                           "128b/132b mode changed, syndromes, sync, seen or quiet");
            expectation.lane = static_cast<unsigned>(v[0]);
            expectation.kind = w[3];
            c.sink_counts.push_back(expectation);
        } else if (key == "sink" && w.size() >= 2) {
            SinkSettings &s = c.sink_settings;
            c.sink = true;
            const std::string &what = w[1];
            auto four = [&](std::array<unsigned, 4> &field) {
                if (w.size() != 6)
                    return false;
                for (unsigned lane = 0; lane < 4; ++lane) {
                    if (!number(w[2 + lane], v[lane]) || v[lane] > 3)
                        return false;
                    field[lane] = static_cast<unsigned>(v[lane]);
                }
                return true;
            };
            if (what == "rate" && count(3, 3) && number(w[2], v[0]) && v[0] < 256) {
                s.max_rate = static_cast<uint8_t>(v[0]);
            } else if (what == "interval" && count(3, 3) && number(w[2], v[0]) && v[0] < 256) {
                s.interval = static_cast<uint8_t>(v[0]);
            } else if (what == "uhbr_interval" && count(3, 3) && number(w[2], v[0]) && v[0] < 256) {
                s.uhbr_interval = static_cast<uint8_t>(v[0]);
            } else if (what == "preset" && count(3, 3) && number(w[2], v[0]) && v[0] < 16) {
                s.preset = static_cast<unsigned>(v[0]);
            } else if (what == "swing" && four(s.swing)) {
            } else if (what == "emphasis" && four(s.emphasis)) {
            } else if (what == "tps3" && count(2, 2)) {
                s.tps3 = true;
            } else if (what == "tps4" && count(2, 2)) {
                s.tps4 = true;
            } else if (what == "no_fec" && count(2, 2)) {
                s.fec = false;
            } else if (what == "never_lock" && count(2, 2)) {
                s.never_lock = true;
            } else if (what == "plug" && count(3, 3) && real_number(w[2], s.plug_us) && s.plug_us > 0) {
                // Plugged into a stream that LINK_CFG.AUTO already runs
            } else if ((what == "nack" || what == "defer" || what == "mute") && count(4, 4) && number(w[2], v[0]) &&
                       v[0] > 0 && number(w[3], v[1]) && v[1] > 0) {
                AuxFault fault;
                fault.kind = what == "nack" ? AuxFault::Kind::Nack
                           : what == "defer" ? AuxFault::Kind::Defer
                                             : AuxFault::Kind::Mute;
                fault.first = static_cast<unsigned>(v[0]);
                fault.count = static_cast<unsigned>(v[1]);
                s.faults.push_back(fault);
            } else {
                return bad("sink takes: rate CODE, interval N, uhbr_interval N, preset N, swing A B C D, "
                           "emphasis A B C D, tps3, tps4, no_fec, never_lock, plug US, or nack, defer or mute FIRST COUNT");
            }
        } else if (key == "expect" && count(4, 4) && w[1] == "link" && number(w[2], v[0]) && number(w[3], v[1]) &&
                   v[0] <= 0xFFFFFFFF && v[1] <= 0xFFFFFFFF) {
            c.expect_link = true;
            c.link_value = static_cast<uint32_t>(v[0]);
            c.link_mask = static_cast<uint32_t>(v[1]);
        } else if (key == "expect" && count(4, 4) && w[1] == "aux" && number(w[3], v[0]) &&
                   (w[2] == "nack" || w[2] == "defer" || w[2] == "mute" || w[2] == "trainings" ||
                    w[2] == "requests" || w[2] == "trained")) {
            c.aux_counts.push_back({w[2], v[0]});
        } else if (key == "expect" && count(4, 4) && w[1] == "dpcd" && number(w[2], v[0]) && v[0] <= 0xFFFFF &&
                   number(w[3], v[1]) && v[1] < 256) {
            c.dpcd_values.push_back({static_cast<uint32_t>(v[0]), static_cast<uint8_t>(v[1])});
        } else if (key == "card_start" && count(3, 3) && (w[1] == "rbr" || w[1] == "hbr") &&
                   real_number(w[2], r[0]) && r[0] > 0) {
            c.card_start_rate = w[1] == "rbr" ? 0 : 1;
            c.card_start_us = r[0];
        } else if (key == "link_cmd" && count(2, 2) && w[1] == "host") {
            c.link_cmd_host = true;
        } else if (key == "phases" && count(2, 2) && w[1] == "measured") {
            c.phases_measured = true;
        } else if (key == "allow" && count(2, 2) && w[1] == "static_writes") {
            c.static_writes = true;
        } else if (key == "host" && count(2, 2) && (w[1] == "ethernet" || w[1] == "log" || w[1] == "checks")) {
            c.ethernet = true;
            c.log = c.log || w[1] == "log";
            c.host_checks = c.host_checks || w[1] == "checks";
        } else if (key == "order" && count(2, 2) && w[1] == "listed") {
            c.listed_order = true;
        } else if (key == "half1" && count(3, 3) && w[1] == "gen" && number(w[2], v[0]) && v[0] < 256) {
            c.half1 = true;
            c.gen1 = static_cast<uint8_t>(v[0]);
        } else if (key == "half1" && count(3, 3) && w[1] == "list") {
            dpm::Schedule list;
            std::string message;
            if (c.half1_list >= 0 || !dpm::load_schedule(w[2], list, &message))
                return bad(message.empty() ? "half1 list takes one list file" : message);
            c.half1_list = static_cast<int>(c.lists.size());
            c.lists.push_back(list);
        } else if (key == "list" && count(3, 3) && w[1] == "applied" && number(w[2], v[0])) {
            c.list_applied = v[0];
        } else if (key == "first_half" && count(2, 2) && number(w[1], v[0]) && v[0] < 2) {
            c.first_half = static_cast<unsigned>(v[0]);
        } else if (key == "reload" && count(3, 3) && w[1] == "gen" && number(w[2], v[0]) && v[0] < 256) {
            c.reload = true;
            c.gen1 = static_cast<uint8_t>(v[0]);
        } else if (key == "rearm" && count(1, 1)) {
            c.rearm = true;
        } else if (key == "phy" && count(3, 3) && number(w[1], v[0]) && v[0] < 32 &&
                   (w[2] == "up" || w[2] == "down")) {
            c.phy_address = static_cast<unsigned>(v[0]);
            c.phy_link = w[2] == "up";
        } else if ((key == "phy_write" || key == "phy_final") && count(4, 4)) {
            if (!number(w[1], v[0]) || v[0] > 255 || !number(w[2], v[1]) || v[1] > 31 || !number(w[3], v[2]) ||
                v[2] > 0xFFFF)
                return bad(key + " takes: page register value");
            PhyWrite item{static_cast<unsigned>(v[0]), static_cast<unsigned>(v[1]), static_cast<uint16_t>(v[2])};
            c.phy_writes_listed = c.phy_writes_listed || key == "phy_write";
            (key == "phy_write" ? c.phy_writes : c.phy_final).push_back(item);
        } else if (key == "phy_cut" && count(2, 2) && number(w[1], v[0]) && v[0] < 100) {
            c.phy_cut = static_cast<int>(v[0]);
        } else if (key == "at" && w.size() >= 4) {
            CaseEvent event;
            if (!number(w[1], event.word))
                return bad("at takes a word count");
            if (w[2] == "stopped") {
                event.stopped = true;
                w.erase(w.begin() + 2);
            } else if (w[2] == "align" && w.size() >= 6) {
                if (!number(w[3], event.align_words) || event.align_words == 0)
                    return bad("at W align N takes a word count above 0");
                w.erase(w.begin() + 2, w.begin() + 4);
            }
            bool explicit_after = false;
            if (w.back() == "continue" || w.back() == "realign" || w.back() == "restart" ||
                w.back() == "fresh" || w.back() == "resume") {
                event.after = w.back() == "continue" ? After::Continue
                            : w.back() == "realign"  ? After::Realign
                            : w.back() == "restart"  ? After::Restart
                            : w.back() == "resume"   ? After::Resume
                                                     : After::Fresh;
                explicit_after = true;
                w.pop_back();
            }
            if (w[2] == "reset" && w.size() == 5 && real_number(w[4], event.length)) {
                event.action = Action::Reset;
                const char *const names[7] = {"core", "gear", "sram", "ctrl", "", "eth_tx", "eth_rx"};
                bool found = false;
                for (unsigned d = 0; d < 7; ++d)
                    if (*names[d] && w[3] == names[d]) {
                        event.domain = static_cast<Domain>(d);
                        found = true;
                    }
                if (!found)
                    return bad("reset domains are core, gear, sram, ctrl, eth_tx and eth_rx");
                bool ethernet_domain = event.domain == Domain::EthTx || event.domain == Domain::EthRx;
                if (ethernet_domain && !c.ethernet)
                    return bad("an Ethernet domain reset needs host ethernet first");
                if (!explicit_after)
                    event.after = event.domain == Domain::Ctrl ? After::Fresh
                                : event.domain == Domain::Sram || ethernet_domain ? After::Continue
                                                                                  : After::Realign;
            } else if (w[2] == "host" && w.size() >= 5) {
                // Requests over the host port with the status they must get
                if (!c.ethernet)
                    return bad("at W host needs host ethernet first");
                uint8_t status = 0;
                if (w[3] == "write" && w.size() == 7 && number(w[4], v[0]) && v[0] < 0x1000 && number(w[5], v[1]) &&
                    v[1] <= 0xFFFFFFFF && host::status_from_name(w[6], &status)) {
                    event.action = Action::HostWrite;
                } else if ((w[3] == "read" || w[3] == "poll") && (w.size() == 6 || w.size() == 7) &&
                           number(w[4], v[0]) && v[0] < 0x1000 && number(w[5], v[1]) && v[1] <= 0xFFFFFFFF &&
                           (w.size() == 6 || (number(w[6], v[2]) && v[2] <= 0xFFFFFFFF))) {
                    event.action = w[3] == "read" ? Action::HostRead : Action::HostPoll;
                    if (w.size() == 7)
                        event.mask = static_cast<uint32_t>(v[2]);
                } else if (w[3] == "sched" && w.size() >= 6 && w.size() <= 8 && number(w[4], v[0]) && v[0] < 2 &&
                           host::status_from_name(w[5], &status)) {
                    event.action = Action::HostSched;
                    event.half = static_cast<unsigned>(v[0]);
                    for (size_t i = 6; i < w.size(); ++i) {
                        if (w[i] == "unconfirmed" && !event.unconfirmed) {
                            event.unconfirmed = true;
                            continue;
                        }
                        // Another list, judged by the log rules for a list loaded by the case
                        dpm::Schedule list;
                        std::string message;
                        if (event.list >= 0 || !dpm::load_schedule(w[i], list, &message))
                            return bad(message.empty() ? "sched takes one list file" : message);
                        if (list.events.empty() || list.gen == c.schedule.gen)
                            return bad(w[i] + ": a list loaded by the case needs events and a GEN other than the case's");
                        event.list = static_cast<int>(c.lists.size());
                        c.lists.push_back(list);
                    }
                } else if ((w[3] == "table" || w[3] == "swap") && (w.size() == 6 || (w.size() == 7 && w[3] == "table")) &&
                           number(w[4], v[0]) && v[0] < 2 && host::status_from_name(w[5], &status)) {
                    event.action = w[3] == "table" ? Action::HostTable : Action::HostSwap;
                    event.half = static_cast<unsigned>(v[0]);
                    if (w.size() == 7) {
                        dpm::Tables set;
                        std::string message;
                        if (!dpm::load_tables(w[6], set, &message))
                            return bad(message);
                        event.table_set = static_cast<int>(c.table_sets.size());
                        c.table_sets.push_back(set);
                    }
                } else if (w[3] == "table_word" && (w.size() == 7 || w.size() == 8) && number(w[4], v[0]) &&
                           v[0] < 2 && number(w[5], v[2]) && v[2] < host::kBankWords &&
                           host::status_from_name(w[6], &status) &&
                           (w.size() == 7 || (number(w[7], v[3]) && v[3] <= 0xFFFFFFFF))) {
                    // A changed word that the port executes would change the
                    // stream behind the model's back
                    event.action = Action::HostTableWord;
                    event.half = static_cast<unsigned>(v[0]);
                    event.flip = static_cast<uint32_t>(v[3]);
                    if (event.flip && status == host::OK)
                        return bad("table_word with changed bits must be refused");
                    v[0] = v[2];
                } else if ((w[3] == "banks" || w[3] == "banks_poll") && (w.size() == 5 || w.size() == 6) &&
                           number(w[4], v[1]) && v[1] <= 0xFFFFFFFF &&
                           (w.size() == 5 || (number(w[5], v[2]) && v[2] <= 0xFFFFFFFF))) {
                    event.action = w[3] == "banks" ? Action::HostBanks : Action::HostBanksPoll;
                    if (w.size() == 6)
                        event.mask = static_cast<uint32_t>(v[2]);
                } else {
                    return bad("at W host write ADDR VALUE STATUS, read ADDR VALUE [MASK], poll ADDR VALUE [MASK], "
                               "sched HALF STATUS [unconfirmed] [LIST], table BANK STATUS [TABLES], table_word BANK OFFSET STATUS "
                               "[FLIP], swap BANK STATUS, "
                               "banks WORD0 [MASK] or banks_poll WORD0 [MASK]");
                }
                event.addr = static_cast<uint32_t>(v[0]);
                event.value = static_cast<uint32_t>(v[1]);
                event.status = status;
            } else if (w[2] == "phy" && w.size() == 5 && w[3] == "link" && (w[4] == "up" || w[4] == "down")) {
                event.action = Action::PhyLink;
                event.value = w[4] == "up";
            } else if (w[2] == "sink" && w.size() >= 4 && w[3] == "irq" && (w.size() == 4 || (w.size() == 5 && w[4] == "lost"))) {
                // A lost lane status makes the firmware stop the link and
                // train again, so the stream resumes from a checkpoint
                event.action = Action::SinkIrq;
                event.drop = w.size() == 5;
                if (!explicit_after)
                    event.after = event.drop ? After::Resume : After::Continue;
            } else if (w[2] == "sink" && w.size() == 5 && w[3] == "unplug" && real_number(w[4], event.length) &&
                       event.length > 0) {
                event.action = Action::SinkUnplug;
                if (!explicit_after)
                    event.after = After::Resume;
            } else if (w[2] == "link_cmd" && w.size() == 4 && w[3] == "hold") {
                if (!c.link_cmd_host)
                    return bad("link_cmd hold needs link_cmd host first");
                event.action = Action::Hold;
                if (!explicit_after)
                    event.after = After::Resume;
            } else if (w[2] == "lock_dip" && w.size() == 5 && real_number(w[3], event.length) &&
                       event.length > 0 && event.length < 10 && (w[4] == "shared" || w[4] == "other")) {
                event.action = Action::LockDip;
                event.shared_edge = w[4] == "shared";
                if (!explicit_after)
                    event.after = After::Realign;
            } else if (w[2] == "counters" && w.size() == 3 && event.stopped) {
                // Counters during a stop, judged against the log records before its GAP
                if (!c.log)
                    return bad("at W stopped counters needs host log first");
                event.action = Action::StopCounters;
            } else if (w[2] == "stall" && w.size() == 4 && real_number(w[3], event.length)) {
                event.action = Action::Stall;
            } else if ((w[2] == "write" || w[2] == "read") && (w.size() == 5 || w.size() == 6) &&
                       number(w[3], v[0]) && v[0] < 0x1000 && number(w[4], v[1]) && v[1] <= 0xFFFFFFFF &&
                       (w.size() == 5 || (number(w[5], v[2]) && v[2] <= 0xFFFFFFFF))) {
                event.action = w[2] == "write" ? Action::Write : Action::Read;
                event.addr = static_cast<uint32_t>(v[0]);
                event.value = static_cast<uint32_t>(v[1]);
                if (w.size() == 6)
                    event.mask = static_cast<uint32_t>(v[2]);
            } else if (w[2] == "clock" && (w.size() == 5 || w.size() == 6) && w[3] == "stop" &&
                       real_number(w[4], event.length) &&
                       (w.size() == 5 || w[5] == "rbr" || w[5] == "hbr")) {
                event.action = Action::ClockStop;
                if (w.size() == 6)
                    event.rate = w[5] == "rbr" ? 0 : 1;
                if (!explicit_after)
                    event.after = After::Resume;
            } else {
                return bad("at W reset DOMAIN CYCLES, stall CYCLES, clock stop US, write ADDR VALUE, "
                           "read ADDR VALUE [MASK], phy link up|down, sink irq [lost], sink unplug US, link_cmd hold or "
                           "lock_dip NS shared|other, then "
                           "continue, realign, restart, resume or fresh");
            }
            if (event.stopped && event.action != Action::Write && event.action != Action::Read &&
                event.action != Action::StopCounters)
                return bad("only write, read and counters wait for a stopped link");
            c.events.push_back(event);
        } else {
            return bad("cannot read '" + text + "'");
        }
    }

    c.sink_settings.uhbr = c.uhbr;
    if (c.sink && (c.ethernet || !c.train.empty())) {
        *error = path + ": a case with a sink runs over the back door and without training entries";
        return false;
    }
    if (!c.sink && (c.expect_link || !c.aux_counts.empty() || !c.dpcd_values.empty())) {
        *error = path + ": expect link, aux and dpcd need a sink";
        return false;
    }
    for (const CaseEvent &event : c.events)
        if ((event.action == Action::SinkIrq || event.action == Action::SinkUnplug) && !c.sink) {
            *error = path + ": sink events need a sink";
            return false;
        }
    if (c.link_cmd_host && (c.sink || c.uhbr || c.card_start_rate >= 0)) {
        *error = path + ": link_cmd host trains an 8b/10b link without a sink, from the case's rate";
        return false;
    }
    if (c.first_half == 1 && (c.ethernet || c.half1 || c.reload)) {
        *error = path + ": first_half 1 loads half 1 through the back door and leaves half 0 empty";
        return false;
    }
    if (c.rearm && c.train.empty()) {
        *error = path + ": rearm needs training entries";
        return false;
    }
    if (c.reload && !c.ethernet) {
        *error = path + ": reload loads half 1 over the host port";
        return false;
    }
    if (c.half1_list >= 0) {
        const dpm::Schedule &list = c.lists[c.half1_list];
        if (!c.ethernet || c.half1 || c.reload || c.first_half == 1) {
            *error = path + ": half1 list loads half 1 over the host port, in place of half1, reload and first_half";
            return false;
        }
        if (list.events.empty() || list.gen == c.schedule.gen || list.events.size() > (1u << 18)) {
            *error = path + ": the list of half1 list needs 1 to 262,144 events and a GEN other than the case's";
            return false;
        }
    }
    if (c.list_applied && (c.lists.size() != 1 || !c.log)) {
        *error = path + ": list applied needs the log and exactly one list loaded by the case";
        return false;
    }
    if ((c.half1 || c.first_half == 1 || c.reload) && c.schedule.events.size() > (1u << 18)) {
        *error = path + ": half1 takes at most 262,144 events";
        return false;
    }
    if (c.uhbr && !c.requirements.empty()) {
        *error = path + ": neutral and unbalanced describe 8b/10b codes";
        return false;
    }
    if (c.tables_path.empty()) {
        *error = path + ": no tables";
        return false;
    }
    if (c.words == 0) {
        *error = path + ": no word count";
        return false;
    }
    if (!c.schedule.events.empty() && !have_period) {
        *error = path + ": events without a period";
        return false;
    }
    if (!c.listed_order)
        std::stable_sort(c.schedule.events.begin(), c.schedule.events.end(),
                         [](const dpm::Event &a, const dpm::Event &b) { return a.pos < b.pos; });
    std::stable_sort(c.events.begin(), c.events.end(),
                     [](const CaseEvent &a, const CaseEvent &b) { return a.word < b.word; });

    std::string message;
    if (!dpm::load_tables(c.tables_path, c.tables, &message)) {
        *error = message;
        return false;
    }
    if (!dpm::check_schedule(c.schedule, &message)) {
        *error = path + ": " + message;
        return false;
    }
    out = c;
    return true;
}

}  // namespace tb
