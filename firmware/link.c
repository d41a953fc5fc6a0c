/* ============================================================================
 * link.c  Link bring-up and training
 * ============================================================================ */

#include "firmware.h"

#define LINK_UP_TIMEOUT_US   100000u
#define STOP_TIMEOUT_US      1000u
#define WORD_LOCK_TIMEOUT_US 10000u
#define NO_CARD_ALIGN_US     100u
#define NO_SINK_PATTERN_US   100u
#define ARM_SETTLE_US        2u
#define CR_WAIT_US           100u
#define EQ_WAIT_US           400u
#define CR_LOOPS             10u
#define CR_SAME_SWING        5u
#define EQ_LOOPS             5u
#define UHBR_EQ_LOOPS        20u
#define UHBR_ALIGN_LOOPS     10u
#define LANES                4u

static const uint8_t pattern_none[1] = { PATTERN_NONE };

/* ----------------------------------------------------------------------------
 * Link command and alignment
 * ---------------------------------------------------------------------------- */
void set_command(uint32_t command)
{
  REG(REG_LINK_CMD) = command;
}

static void take_manual_control(void)
{
  uint32_t config = REG(REG_LINK_CFG);

  /* The command is set first, so the sequencer goes straight to ALIGN */
  set_command(LINK_ALIGN);
  if (config & LINK_CFG_AUTO)
    REG(REG_LINK_CFG) = config & ~LINK_CFG_AUTO;
  state.manual = true;
}

static int wait_alignment(void)
{
  uint32_t start = TIME_US;

  while (!(REG(REG_STATUS) & STATUS_LINK_UP)) {
    poll_loss();
    if (TIME_US - start > LINK_UP_TIMEOUT_US)
      return RESULT_LINK_DOWN;
  }

  if (!state.card_present) {
    delay_us(NO_CARD_ALIGN_US);
  } else {
    card_write(CARD_CTRL, CARD_REALIGN);
    start = TIME_US;
    while (!(card_read(CARD_STATUS) & CARD_WORD_LOCK)) {
      poll_loss();
      if (TIME_US - start > WORD_LOCK_TIMEOUT_US)
        return RESULT_WORD_LOCK;
    }
  }

  /* A loss that ended before the link came up needs no new start */
  state.loss = false;
  state.retrain = false;
  return RESULT_OK;
}

static void arm_training_entries(void)
{
  for (uint32_t entry = 0; entry < 4; entry++) {
    uint32_t control = REG(REG_TRAIN_CTRL(entry));
    uint32_t pattern = TRAIN_PATTERN(control);

    if (pattern >= 1 && pattern <= 4 && !(control & TRAIN_ARM))
      REG(REG_TRAIN_CTRL(entry)) = (control & TRAIN_FIELDS) | TRAIN_ARM;
  }
  delay_us(ARM_SETTLE_US);
}

/* ----------------------------------------------------------------------------
 * Drive settings
 * ---------------------------------------------------------------------------- */
static void apply_request(const uint8_t *status, uint8_t *lane_set)
{
  for (uint32_t lane = 0; lane < LANES; lane++) {
    uint32_t request = status[4 + lane / 2] >> (4 * (lane & 1));
    uint32_t swing = request & 0x3u;
    uint32_t emphasis = (request >> 2) & 0x3u;
    uint32_t value;

    poll_loss();
    if (swing + emphasis > 3)
      emphasis = 3 - swing;
    value = swing | (emphasis << 3);
    if (swing == 3)
      value |= MAX_SWING_REACHED;
    if (swing + emphasis == 3)
      value |= MAX_EMPHASIS_REACHED;
    lane_set[lane] = (uint8_t)value;

    if (state.card_present)
      card_write(CARD_DRIVE(lane), swing | (emphasis << 2));
  }
}

static bool lanes_have(const uint8_t *status, uint32_t lanes, uint32_t flags)
{
  for (uint32_t lane = 0; lane < lanes; lane++) {
    uint32_t bits = status[lane / 2] >> (4 * (lane & 1));
    poll_loss();
    if ((bits & flags) != flags)
      return false;
  }
  return true;
}

static int read_status(uint32_t wait_us, uint8_t *status)
{
  delay_us(wait_us);
  if (state.loss)
    return RESULT_LOSS;
  return aux_read(DPCD_LANE0_1_STATUS, status, 6);
}

static int write_pattern(uint32_t command, uint32_t pattern, const uint8_t *lane_set, uint32_t lanes)
{
  uint8_t request[1 + LANES];

  set_command(command);
  request[0] = (uint8_t)pattern;
  for (uint32_t lane = 0; lane < lanes; lane++) {
    poll_loss();
    request[1 + lane] = lane_set[lane];
  }
  return aux_write(DPCD_TRAINING_PATTERN_SET, request, 1 + lanes);
}

/* ----------------------------------------------------------------------------
 * 8b/10b training
 * ---------------------------------------------------------------------------- */
/* Clock recovery fails when a lane that is not locked already runs at the
   highest swing, or when the sink asks for the same swings five times */
static int clock_recovery(uint8_t *lane_set)
{
  uint8_t status[6];
  uint32_t same = 0;
  int result;

  result = write_pattern(LINK_TPS1, PATTERN_TPS1, lane_set, LANES);
  if (result != RESULT_OK)
    return result;

  for (uint32_t loop = 0;; loop++) {
    uint8_t previous[LANES];
    bool changed = false;

    result = read_status(CR_WAIT_US, status);
    if (result != RESULT_OK)
      return result;
    if (lanes_have(status, LANES, LANE_CR_DONE))
      return RESULT_OK;

    for (uint32_t lane = 0; lane < LANES; lane++) {
      uint32_t bits = status[lane / 2] >> (4 * (lane & 1));
      poll_loss();
      if (!(bits & LANE_CR_DONE) && (lane_set[lane] & MAX_SWING_REACHED))
        return RESULT_CLOCK_RECOVERY;
    }
    if (loop + 1 >= CR_LOOPS)
      return RESULT_CLOCK_RECOVERY;

    for (uint32_t lane = 0; lane < LANES; lane++)
      previous[lane] = lane_set[lane];
    apply_request(status, lane_set);
    for (uint32_t lane = 0; lane < LANES; lane++) {
      poll_loss();
      changed = changed || (lane_set[lane] & 0x3u) != (previous[lane] & 0x3u);
    }
    same = changed ? 0 : same + 1;
    if (same >= CR_SAME_SWING)
      return RESULT_CLOCK_RECOVERY;
    result = aux_write(DPCD_TRAINING_LANE0_SET, lane_set, LANES);
    if (result != RESULT_OK)
      return result;
  }
}

static int equalization(uint8_t *lane_set, uint32_t command, uint32_t pattern, uint32_t wait_us)
{
  uint8_t status[6];
  int result;

  result = write_pattern(command, pattern, lane_set, LANES);
  if (result != RESULT_OK)
    return result;

  for (uint32_t loop = 0;; loop++) {
    result = read_status(wait_us, status);
    if (result != RESULT_OK)
      return result;
    if (!lanes_have(status, LANES, LANE_CR_DONE))
      return RESULT_EQUALIZATION;
    if (lanes_have(status, LANES, LANE_EQ_DONE | LANE_SYMBOL_LOCKED) && (status[2] & INTERLANE_ALIGN))
      return RESULT_OK;

    if (loop + 1 >= EQ_LOOPS)
      return RESULT_EQUALIZATION;
    apply_request(status, lane_set);
    result = aux_write(DPCD_TRAINING_LANE0_SET, lane_set, LANES);
    if (result != RESULT_OK)
      return result;
  }
}

static int train_8b10b(const uint8_t *capability, uint32_t config)
{
  uint8_t link_set[2];
  uint8_t lane_set[LANES] = { 0, 0, 0, 0 };
  uint32_t link_bw = (config & LINK_CFG_RATE) == RATE_RBR ? LINK_BW_RBR : LINK_BW_HBR;
  uint32_t interval = capability[0xE] & 0x7Fu;
  uint32_t eq_wait = interval >= 1 && interval <= 4 ? interval * 4000u : EQ_WAIT_US;
  uint32_t command = LINK_TPS2;
  uint32_t pattern = PATTERN_TPS2;
  int result;

  if (capability[1] < link_bw || (capability[2] & 0x1Fu) < LANES)
    return RESULT_CAPABILITY;
  if (capability[3] & TPS4_SUPPORTED) {
    command = LINK_TPS4;
    pattern = PATTERN_TPS4;
  } else if (capability[2] & TPS3_SUPPORTED) {
    command = LINK_TPS3;
    pattern = PATTERN_TPS3;
  }
  state.pattern = command - LINK_TPS1;
  poll_loss();

  if (config & LINK_CFG_FEC) {
    static const uint8_t fec_ready[1] = { 0x01 };
    uint8_t fec[1];
    result = aux_read(DPCD_FEC_CAPABILITY, fec, 1);
    if (result != RESULT_OK)
      return result;
    if (!(fec[0] & FEC_CAPABLE))
      return RESULT_CAPABILITY;
    result = aux_write(DPCD_FEC_CONFIGURATION, fec_ready, 1);
    if (result != RESULT_OK)
      return result;
  }

  link_set[0] = (uint8_t)link_bw;
  link_set[1] = LANES;
  result = aux_write(DPCD_LINK_BW_SET, link_set, sizeof link_set);
  if (result != RESULT_OK)
    return result;

  apply_request((const uint8_t[6]){ 0 }, lane_set);
  arm_training_entries();

  result = clock_recovery(lane_set);
  if (result != RESULT_OK)
    return result;
  return equalization(lane_set, command, pattern, eq_wait);
}

/* ----------------------------------------------------------------------------
 * 128b/132b training
 * ---------------------------------------------------------------------------- */
/* The bus carries one 128b/132b lane, so one lane is trained. Every status
   read waits the sink's 128b/132b interval. */
static int uhbr_phase(uint32_t command, uint32_t pattern, uint8_t *preset, uint32_t wait_us,
                      uint32_t loops, bool (*done)(const uint8_t *status))
{
  uint8_t status[6];
  int result;

  result = write_pattern(command, pattern, preset, 1);
  if (result != RESULT_OK)
    return result;

  for (uint32_t loop = 0;; loop++) {
    result = read_status(wait_us, status);
    if (result != RESULT_OK)
      return result;
    if (status[2] & UHBR_LT_FAILED)
      return RESULT_EQUALIZATION;
    if (done(status))
      return RESULT_OK;
    if (loop + 1 >= loops)
      return RESULT_EQUALIZATION;
    if (pattern == PATTERN_UHBR_TPS1 && (status[4] & 0xFu) != preset[0]) {
      preset[0] = status[4] & 0xFu;
      result = aux_write(DPCD_TRAINING_LANE0_SET, preset, 1);
      if (result != RESULT_OK)
        return result;
    }
  }
}

static bool uhbr_lane_done(const uint8_t *status)
{
  return lanes_have(status, 1, LANE_EQ_DONE);
}

static bool uhbr_eq_aligned(const uint8_t *status)
{
  return (status[2] & UHBR_EQ_ALIGN) != 0;
}

static bool uhbr_cds_done(const uint8_t *status)
{
  return lanes_have(status, 1, LANE_SYMBOL_LOCKED) && (status[2] & UHBR_EQ_ALIGN) &&
         (status[2] & UHBR_CDS_ALIGN);
}

static int train_uhbr(const uint8_t *capability)
{
  static const uint8_t coding[1] = { CODING_128B132B };
  static const uint8_t link_set[2] = { LINK_BW_UHBR10, 1 };
  uint8_t rates[2];
  uint8_t preset[1] = { 0 };
  uint32_t unit;
  uint32_t wait_us;
  int result;

  if (!(capability[6] & CODING_128B132B))
    return RESULT_CAPABILITY;
  result = aux_read(DPCD_UHBR_RATES, rates, sizeof rates);
  if (result != RESULT_OK)
    return result;
  if (!(rates[0] & UHBR10_SUPPORTED))
    return RESULT_CAPABILITY;
  unit = rates[1] & 0x80u ? 1000u : 2000u;
  wait_us = ((rates[1] & 0x7Fu) + 1u) * unit;
  state.pattern = 1;

  result = aux_write(DPCD_CODING_SET, coding, 1);
  if (result != RESULT_OK)
    return result;
  result = aux_write(DPCD_LINK_BW_SET, link_set, sizeof link_set);
  if (result != RESULT_OK)
    return result;
  arm_training_entries();

  result = uhbr_phase(LINK_TPS1, PATTERN_UHBR_TPS1, preset, wait_us, UHBR_EQ_LOOPS, uhbr_lane_done);
  if (result != RESULT_OK)
    return result;
  result = uhbr_phase(LINK_TPS2, PATTERN_UHBR_TPS2, preset, wait_us, UHBR_ALIGN_LOOPS, uhbr_eq_aligned);
  if (result != RESULT_OK)
    return result;
  return uhbr_phase(LINK_TPS2, PATTERN_UHBR_CDS, preset, wait_us, UHBR_ALIGN_LOOPS, uhbr_cds_done);
}

/* ----------------------------------------------------------------------------
 * Training and its report
 * ---------------------------------------------------------------------------- */
void link_report(void)
{
  uint32_t value;

  poll_loss();
  value = (state.result & 0xFu) | ((state.attempts & 0x3u) << RESULT_TRY_SHIFT) |
          ((state.pattern & 0x3u) << RESULT_PATTERN_SHIFT) | ((state.trainings & 0xFFu) << RESULT_TRAININGS_SHIFT);
  if (state.sink_present)
    value |= RESULT_SINK;
  if (state.trained && state.sink_present)
    value |= RESULT_TRAINED;
  REG(REG_LINK_RESULT) = value;
}

/* A running stream is stopped before the link is trained again, whoever
   drove it, so that it resumes from a checkpoint instead of going on from a
   pause. Under AUTO the command is set to HOLD before AUTO is cleared, so the
   link stops here and not on the pause that a later command would make. */
static int stop_running_link(void)
{
  uint32_t config = REG(REG_LINK_CFG);
  uint32_t start = TIME_US;

  if ((REG(REG_STATUS) & (STATUS_LINK_UP | STATUS_STREAM)) != (STATUS_LINK_UP | STATUS_STREAM))
    return RESULT_OK;
  set_command(LINK_HOLD);
  if (config & LINK_CFG_AUTO)
    REG(REG_LINK_CFG) = config & ~LINK_CFG_AUTO;
  state.manual = true;
  while (REG(REG_STATUS) & STATUS_LINK_UP) {
    poll_loss();
    if (TIME_US - start > STOP_TIMEOUT_US)
      return RESULT_LINK_DOWN;
  }
  return RESULT_OK;
}

int link_train(void)
{
  uint8_t capability[16];
  uint32_t config = REG(REG_LINK_CFG);
  int result;

  state.trainings++;
  state.trained = false;
  state.idle = false;
  state.pattern = 0;
  poll_loss();
  result = stop_running_link();
  take_manual_control();
  if (result == RESULT_OK)
    result = wait_alignment();
  if (result == RESULT_OK)
    result = aux_read(DPCD_REV, capability, sizeof capability);
  poll_loss();
  if (result == RESULT_OK) {
    if ((config & LINK_CFG_RATE) == RATE_UHBR10)
      result = train_uhbr(capability);
    else
      result = train_8b10b(capability, config);
  }
  if (state.loss)
    return RESULT_LOSS;
  poll_loss();

  /* The training pattern ends on the lanes before the sink is told */
  set_command(LINK_STREAM);
  if (result == RESULT_OK)
    result = aux_write(DPCD_TRAINING_PATTERN_SET, pattern_none, 1);
  else
    aux_write(DPCD_TRAINING_PATTERN_SET, pattern_none, 1);
  state.trained = result == RESULT_OK;
  return result;
}

/* Without a sink the link is stopped as after a loss, so the bus is idle,
   the stop is logged and the next training resumes from a checkpoint */
void link_unplugged(void)
{
  if (state.manual)
    set_command(LINK_HOLD);
  state.idle = true;
  state.trained = false;
  link_report();
}

int link_start_without_sink(void)
{
  int result;

  /* A loss while unplugged must not bring the link back up */
  if (state.idle) {
    set_command(LINK_HOLD);
    return RESULT_OK;
  }
  result = wait_alignment();
  if (result != RESULT_OK)
    return result;
  set_command(LINK_TPS1);
  delay_us(NO_SINK_PATTERN_US);
  set_command(LINK_TPS2);
  delay_us(NO_SINK_PATTERN_US);
  set_command(LINK_STREAM);
  return state.loss ? RESULT_LOSS : RESULT_OK;
}

bool link_status_ok(void)
{
  uint8_t status[3];
  bool uhbr = (REG(REG_LINK_CFG) & LINK_CFG_RATE) == RATE_UHBR10;

  if (aux_read(DPCD_LANE0_1_STATUS, status, sizeof status) != RESULT_OK)
    return false;
  if (uhbr)
    return uhbr_cds_done(status);
  return lanes_have(status, LANES, LANE_CR_DONE | LANE_EQ_DONE | LANE_SYMBOL_LOCKED) &&
         (status[2] & INTERLANE_ALIGN);
}
