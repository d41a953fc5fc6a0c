/* ============================================================================
 * main.c  Control firmware main loop
 * ============================================================================ */

#include "firmware.h"

#define RETRY_WAIT_US 20000u
#define RETRY_LIMIT   3u

struct firmware_state state;

/* ----------------------------------------------------------------------------
 * Card clock loss
 * ---------------------------------------------------------------------------- */
void take_loss(void)
{
  set_command(LINK_ALIGN);
  REG(REG_STATUS) = STATUS_LOSS_SEEN;
  state.loss = true;
  state.retrain = true;
}

void delay_us(uint32_t microseconds)
{
  uint32_t start = TIME_US;

  while (TIME_US - start < microseconds)
    poll_loss();
}

/* ----------------------------------------------------------------------------
 * Hot-plug events
 * ---------------------------------------------------------------------------- */
static void poll_hpd(void)
{
  uint32_t events = HPD_STATUS & (HPD_PLUG | HPD_IRQ | HPD_UNPLUG);

  if (!events)
    return;
  HPD_STATUS = events;

  if (events & HPD_UNPLUG) {
    state.sink_present = false;
    link_unplugged();
  }
  if (events & HPD_PLUG) {
    state.sink_present = true;
    state.retrain = true;
    state.retry_wait = false;
    state.attempts = 0;
  }
  if ((events & HPD_IRQ) && state.sink_present && !state.retrain && !link_status_ok()) {
    state.retrain = true;
    state.retry_wait = false;
    state.attempts = 0;
  }
}

/* ----------------------------------------------------------------------------
 * Main loop
 * ---------------------------------------------------------------------------- */
int main(void)
{
  state.card_present = card_init();
  if (state.card_present) {
    uint32_t rate = REG(REG_LINK_CFG) & LINK_CFG_RATE;
    if (card_read(CARD_RATE) != rate)
      card_write(CARD_RATE, rate);
  }
  phy_init();

  for (;;) {
    poll_loss();
    poll_hpd();

    if (!state.retrain)
      continue;
    if (state.retry_wait && TIME_US - state.retry_from < RETRY_WAIT_US)
      continue;
    state.retrain = false;
    state.retry_wait = false;

    if (state.sink_present) {
      state.result = (uint32_t)link_train();
      if (state.result == RESULT_LOSS) {
        state.retrain = true;
      } else if (state.result != RESULT_OK && ++state.attempts < RETRY_LIMIT) {
        state.retrain = true;
        state.retry_wait = true;
        state.retry_from = TIME_US;
      }
      link_report();
    } else if (link_commanded()) {
      state.result = (uint32_t)link_start_without_sink();
      if (state.result == RESULT_LOSS)
        state.retrain = true;
    }
  }
}
