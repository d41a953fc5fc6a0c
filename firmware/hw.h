/* ============================================================================
 * hw.h  Address map and register fields of the control processor
 * ============================================================================ */

#ifndef HW_H
#define HW_H

#include <stdint.h>

/* ----------------------------------------------------------------------------
 * Register file, word addresses
 * ---------------------------------------------------------------------------- */
#define REG_BASE            0x10000000u
#define REG(address)        (*(volatile uint32_t *)(REG_BASE + 4u * (address)))

#define REG_ID              0x000u
#define REG_STATUS          0x001u
#define REG_LINK_CFG        0x002u
#define REG_LINK_CMD        0x003u
#define REG_LINK_RESULT     0x007u
#define REG_TRAIN_CTRL(n)   (0x020u + 4u * (n))

#define REG_MDIO_CMD        0x048u
#define REG_MDIO_DATA       0x049u
#define REG_MDIO_CTRL       0x04Au
#define REG_PHY_STATUS      0x04Bu

#define STATUS_LINK_UP      (1u << 2)
#define STATUS_STREAM       (1u << 6)
#define STATUS_LOSS_SEEN    (1u << 7)

#define LINK_CFG_RATE       0x3u
#define LINK_CFG_FEC        (1u << 2)
#define LINK_CFG_AUTO       (1u << 3)

#define RATE_RBR            0u
#define RATE_HBR            1u
#define RATE_UHBR10         2u

#define LINK_IDLE           0u
#define LINK_ALIGN          1u
#define LINK_TPS1           2u
#define LINK_TPS2           3u
#define LINK_TPS3           4u
#define LINK_TPS4           5u
#define LINK_STREAM         6u
#define LINK_HOLD           7u

#define RESULT_TRY_SHIFT      4
#define RESULT_PATTERN_SHIFT  6
#define RESULT_TRAININGS_SHIFT 8
#define RESULT_SINK         (1u << 16)
#define RESULT_TRAINED      (1u << 17)

#define MDIO_READ           (1u << 26)
#define MDIO_PHY(address)   ((address) << 21)
#define MDIO_REG(address)   ((address) << 16)
#define MDIO_BUSY           (1u << 31)
#define MDIO_NO_ANSWER      (1u << 16)
#define MDIO_POLL           (1u << 8)
#define PHY_LINK            (1u << 0)
#define PHY_IN_RESET        (1u << 2)

#define TRAIN_ARM           (1u << 0)
#define TRAIN_FIELDS        0x3Eu
#define TRAIN_PATTERN(ctrl) (((ctrl) >> 3) & 0x7u)

/* ----------------------------------------------------------------------------
 * Local devices
 * ---------------------------------------------------------------------------- */
#define IO(offset)          (*(volatile uint32_t *)(0x20000000u + (offset)))

#define TIME_US             IO(0x000u)
#define HPD_STATUS          IO(0x004u)
#define SPI_DATA            IO(0x100u)
#define SPI_STATUS          IO(0x104u)
#define SPI_DIVIDER         IO(0x108u)
#define AUX_DATA            IO(0x200u)
#define AUX_CTRL            IO(0x204u)
#define AUX_STATUS          IO(0x208u)
#define AUX_TIMEOUT         IO(0x20Cu)

#define HPD_LEVEL           (1u << 0)
#define HPD_PLUGGED         (1u << 1)
#define HPD_PLUG            (1u << 2)
#define HPD_IRQ             (1u << 3)
#define HPD_UNPLUG          (1u << 4)

#define SPI_BUSY            (1u << 0)

#define AUX_START           (1u << 0)
#define AUX_CLEAR           (1u << 1)
#define AUX_BUSY            (1u << 0)
#define AUX_DONE            (1u << 1)
#define AUX_TIMED_OUT       (1u << 2)
#define AUX_ERROR           (1u << 3)
#define AUX_AVAILABLE(s)    (((s) >> 8) & 0x3Fu)
#define AUX_BYTE_VALID      (1u << 8)

/* ----------------------------------------------------------------------------
 * Front-end card registers over SPI
 * ---------------------------------------------------------------------------- */
#define CARD_ID             0x00u
#define CARD_STATUS         0x01u
#define CARD_CTRL           0x02u
#define CARD_RATE           0x03u
#define CARD_DRIVE(lane)    (0x04u + (lane))

#define CARD_ID_VALUE       0xC5u
#define CARD_WORD_LOCK      (1u << 0)
#define CARD_REALIGN        (1u << 0)

/* ----------------------------------------------------------------------------
 * Ethernet PHY registers over MDIO
 * ---------------------------------------------------------------------------- */
/* Clause 22 registers */
#define PHY_CONTROL         0x00u
#define PHY_ID1             0x02u
#define PHY_CONTROL_RESET   (1u << 15)

/* Vendor registers, assumed: page select in register 22, and the RGMII
   timing controls in register 21 of page 2 */
#define PHY_PAGE            0x16u
#define PHY_MAC_CONTROL     0x15u
#define PHY_PAGE_MAC        2u
#define PHY_RX_DELAY        (1u << 5)
#define PHY_TX_DELAY        (1u << 4)

/* ----------------------------------------------------------------------------
 * AUX commands and DPCD addresses
 * ---------------------------------------------------------------------------- */
#define AUX_NATIVE_WRITE    0x8u
#define AUX_NATIVE_READ     0x9u
#define AUX_REPLY_ACK       0x0u
#define AUX_REPLY_NACK      0x1u
#define AUX_REPLY_DEFER     0x2u

#define DPCD_REV                  0x00000u
#define DPCD_MAX_LINK_RATE        0x00001u
#define DPCD_MAX_LANE_COUNT       0x00002u
#define DPCD_MAX_DOWNSPREAD       0x00003u
#define DPCD_CODING_CAP           0x00006u
#define DPCD_TRAINING_AUX_RD      0x0000Eu
#define DPCD_FEC_CAPABILITY       0x00090u
#define DPCD_LINK_BW_SET          0x00100u
#define DPCD_TRAINING_PATTERN_SET 0x00102u
#define DPCD_TRAINING_LANE0_SET   0x00103u
#define DPCD_CODING_SET           0x00108u
#define DPCD_FEC_CONFIGURATION    0x00120u
#define DPCD_LANE0_1_STATUS       0x00202u
#define DPCD_UHBR_RATES           0x02215u

#define LINK_BW_RBR         0x06u
#define LINK_BW_HBR         0x0Au
#define LINK_BW_UHBR10      0x01u

#define TPS3_SUPPORTED      0x40u
#define TPS4_SUPPORTED      0x80u
#define CODING_128B132B     0x02u
#define UHBR10_SUPPORTED    0x01u
#define FEC_CAPABLE         0x01u

#define PATTERN_TPS1        0x21u
#define PATTERN_TPS2        0x22u
#define PATTERN_TPS3        0x23u
#define PATTERN_TPS4        0x07u
#define PATTERN_UHBR_TPS1   0x01u
#define PATTERN_UHBR_TPS2   0x02u
#define PATTERN_UHBR_CDS    0x03u
#define PATTERN_NONE        0x00u

#define LANE_CR_DONE        0x1u
#define LANE_EQ_DONE        0x2u
#define LANE_SYMBOL_LOCKED  0x4u
#define INTERLANE_ALIGN     0x1u
#define UHBR_EQ_ALIGN       0x4u
#define UHBR_CDS_ALIGN      0x8u
#define UHBR_LT_FAILED      0x10u

#define MAX_SWING_REACHED   (1u << 2)
#define MAX_EMPHASIS_REACHED (1u << 5)

#endif
