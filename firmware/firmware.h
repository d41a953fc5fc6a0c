/* ============================================================================
 * firmware.h  Shared state and calls of the control firmware
 * ============================================================================ */

#ifndef FIRMWARE_H
#define FIRMWARE_H

#include <stdbool.h>
#include <stdint.h>

#include "hw.h"

enum result {
  RESULT_OK,
  RESULT_AUX_TIMEOUT,
  RESULT_AUX_NACK,
  RESULT_AUX_DEFER,
  RESULT_LINK_DOWN,
  RESULT_WORD_LOCK,
  RESULT_CAPABILITY,
  RESULT_CLOCK_RECOVERY,
  RESULT_EQUALIZATION,
  RESULT_LOSS
};

struct firmware_state {
  bool     card_present;
  bool     sink_present;
  bool     manual;
  bool     retrain;
  bool     loss;
  bool     retry_wait;
  bool     trained;
  bool     idle;
  uint32_t pattern;
  uint32_t attempts;
  uint32_t retry_from;
  uint32_t result;
  uint32_t trainings;
};

extern struct firmware_state state;

void     take_loss(void);
void     delay_us(uint32_t microseconds);
void     set_command(uint32_t command);

int      aux_read(uint32_t address, uint8_t *data, uint32_t length);
int      aux_write(uint32_t address, const uint8_t *data, uint32_t length);

bool     card_init(void);
uint32_t card_read(uint32_t address);
void     card_write(uint32_t address, uint32_t value);

bool     phy_init(void);

int      link_train(void);
void     link_report(void);
void     link_unplugged(void);
int      link_start_without_sink(void);
bool     link_status_ok(void);

/* The host may clear AUTO itself, so the register is read as well as the
   firmware's own flag */
static inline bool link_commanded(void)
{
  return state.manual || !(REG(REG_LINK_CFG) & LINK_CFG_AUTO);
}

/* Under LINK_CMD the core restarts in whatever state the command holds, so
   the command must be back at ALIGN before link control can bring the link
   up again, 7.5 us after LOSS_SEEN at the earliest. Every loop calls this
   check, and no stretch of code between two calls takes more than 5 us. */
static inline void poll_loss(void)
{
  if ((REG(REG_STATUS) & STATUS_LOSS_SEEN) && link_commanded())
    take_loss();
}

#endif
