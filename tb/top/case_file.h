// ============================================================================
// case_file.h  Top-level test case description
// ============================================================================
#pragma once

#include <cstdint>
#include <string>
#include <vector>

#include "aux_sink.h"
#include "dpmodel.h"
#include "link_check.h"
#include "phy_model.h"

namespace tb {

enum class Action {
    Reset, Stall, ClockStop, Write, Read,
    HostWrite, HostRead, HostSched, HostPoll, HostTable, HostTableWord, HostSwap, HostBanks, HostBanksPoll, PhyLink,
    SinkIrq, SinkUnplug, Hold, LockDip, StopCounters
};
enum class Domain { Core = 0, Gear = 1, Sram = 2, Ctrl = 3, EthTx = 5, EthRx = 6 };

struct CaseEvent {
    uint64_t word = 0;        // bus words after ALIGN, over all segments
    Action action = Action::Reset;
    Domain domain = Domain::Core;
    double length = 0;        // ctrl cycles for resets and stalls, us for clock stops
    After after = After::Continue;
    uint32_t addr = 0;        // register writes and reads
    uint32_t value = 0;
    uint32_t mask = 0xFFFFFFFF;
    uint8_t status = 0;       // host requests: expected status
    unsigned half = 0;        // host schedule and table writes, swaps: half or bank
    bool unconfirmed = false; // the half must hold fetched events that are not confirmed
    bool stopped = false;     // register access once the card clock is stopped and the link down
    uint64_t align_words = 0; // made once the card has received this many words of the next ALIGN
    int rate = -1;            // clock stop: LINK_CFG.RATE of the returning card clock
    int table_set = -1;       // host table writes: entry of Case::table_sets, else the case's tables
    uint32_t flip = 0;        // one-word table write: bits changed against the bank image
    int list = -1;            // host schedule writes: entry of Case::lists, else the case's list
    bool drop = false;        // IRQ_HPD with the lane status lost
    bool shared_edge = false; // lock dip: on a clk_sram edge shared with clk_ctrl
};

// A property that the fault-free code at an event's slot must have
struct CodeRequirement {
    uint64_t position = 0;
    unsigned lane = 0;
    bool neutral = false;     // five ones, else unbalanced
};

// A sink view count that a case states exactly
struct SinkExpectation {
    unsigned lane = 0;
    std::string kind;         // errors, code, corrected, resets; 128b/132b: changed, syndromes, sync, seen, quiet
    uint64_t count = 0;
};

struct Case {
    std::string name;
    std::string tables_path;
    bool uhbr = false;            // LINK_CFG.RATE UHBR10, 128b/132b coding
    bool rbr = false;             // LINK_CFG.RATE RBR, card clock 81 MHz
    dpm::Tables tables;
    std::vector<dpm::Tables> table_sets;   // written by host table events
    std::vector<dpm::Schedule> lists;      // written by host schedule events that name a file
    dpm::LinkConfig config;
    dpm::Schedule schedule;
    std::vector<dpm::TrainEvent> train;
    uint64_t words = 0;
    double card_ppm_amplitude = 0;
    double card_ppm_period_us = 100;
    double card_ppm_offset = 0;
    double osc_ppm = 0;
    bool static_writes = false;   // writes to static registers while the link runs
    bool ethernet = false;        // every register access over the host port
    bool log = false;             // event log stream checked against the model
    bool host_checks = false;     // protocol checks before the configuration
    bool half1 = false;           // half 1 holds the list of half 0
    bool listed_order = false;    // events keep the order of the file, not of position
    uint8_t gen1 = 0;
    unsigned first_half = 0;      // half that RUN starts from (SCHED_CTRL.NEXT_HALF)
    bool reload = false;          // half 1 is loaded by the case while half 0 runs
    int half1_list = -1;          // entry of lists that half 1 holds from the start
    uint64_t list_applied = 0;    // plays of the loaded list from here on must be APPLIED
    bool rearm = false;           // training entries armed again after every resume
    bool disparity_change = false;  // every restart changes the disparity of some lane
    double timeout_us = 0;
    unsigned phy_address = 1;     // PHY model on MDIO
    bool phy_link = true;
    bool phy_writes_listed = false;
    std::vector<PhyWrite> phy_writes;   // every write the PHY must see, in order
    std::vector<PhyWrite> phy_final;    // PHY register values at the end
    int phy_cut = -1;                   // frames cut by ctrl resets, when stated
    std::vector<CaseEvent> events;
    std::vector<CodeRequirement> requirements;
    std::vector<SinkExpectation> sink_counts;

    // Link bring-up other than by AUTO alone
    int card_start_rate = -1;     // card clock rate at the start, when not that of LINK_CFG
    double card_start_us = 0;     // after which LINK_CFG.RATE is written with it
    bool link_cmd_host = false;   // AUTO clear, the testbench trains over LINK_CMD
    bool phases_measured = false; // phase lengths from the link states, as under LINK_CMD

    // Sink on AUX and hot-plug, and the firmware's training outcome
    bool sink = false;
    SinkSettings sink_settings;
    bool expect_link = false;
    uint32_t link_value = 0;
    uint32_t link_mask = 0;
    std::vector<std::pair<std::string, uint64_t>> aux_counts;
    std::vector<std::pair<uint32_t, uint8_t>> dpcd_values;
};

bool load_case(const std::string &path, Case &out, std::string *error);

const char *domain_name(Domain domain);

}  // namespace tb
