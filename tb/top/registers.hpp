// Register port addresses
#pragma once

#include <cstdint>

namespace tb {

constexpr uint32_t IDENTIFICATION_VALUE = 0x4C5A4F31;

// registers
constexpr unsigned REG_IDENTIFICATION = 0x00;
constexpr unsigned REG_CONTROL = 0x01;
constexpr unsigned REG_THRESHOLD = 0x02;
constexpr unsigned REG_STATUS = 0x03;
constexpr unsigned REG_INTERRUPT_STATUS = 0x04;
constexpr unsigned REG_INTERRUPT_MASK = 0x05;

// counters
constexpr unsigned REG_PAGES_IN = 0x08;
constexpr unsigned REG_PAGES_OUT = 0x09;
constexpr unsigned REG_RAW_FALLBACKS = 0x0A;
constexpr unsigned REG_PARITY_ERRORS = 0x0B;
constexpr unsigned REG_LINK_CRC_ERRORS = 0x0C;
constexpr unsigned REG_FRAMING_LOSSES = 0x0D;
constexpr unsigned REG_CLOCK_LOSSES = 0x0E;
constexpr unsigned REG_BANK_CONFLICTS = 0x0F;
constexpr unsigned REG_BYTES_IN = 0x10;
constexpr unsigned REG_BYTES_OUT = 0x11;
constexpr unsigned REG_CONTROL_CRC_ERRORS = 0x12;
constexpr unsigned REG_LANE_TAP = 0x20;

// control bits
constexpr uint32_t CONTROL_LINK_ENABLE = 1u << 0;
constexpr uint32_t CONTROL_RESET_RECEIVE = 1u << 1;
constexpr uint32_t CONTROL_RESET_CORE = 1u << 2;
constexpr uint32_t CONTROL_RESET_TRANSMIT = 1u << 3;

// status bits
constexpr uint32_t STATUS_RECEIVER_TRAINED = 1u << 1;
constexpr uint32_t STATUS_HOST_TRAINED = 1u << 2;
constexpr uint32_t STATUS_LINK_UP = 1u << 3;

// interrupt status bits
constexpr uint32_t INTERRUPT_FRAMING_LOSS = 1u << 3;

}  // namespace tb
