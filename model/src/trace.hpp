// Sequential parse trace
#pragma once

#include <vector>

#include "reach_lzo/model.hpp"

namespace reach_lzo {

enum class StepKind { miss, match, zero };

// One position that the sequential parse visits.
struct Step {
  unsigned position;
  unsigned literal_start;
  StepKind kind;
  unsigned length;
  unsigned command;
};

std::vector<Command> trace_page(const uint8_t* page, PageStats* stats, std::vector<Step>* steps);

bool zero_window(const uint8_t* page, unsigned position);

}  // namespace reach_lzo
