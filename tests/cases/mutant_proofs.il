attribute \blackbox 1
module \store
  wire input 1 \clk
  wire width 2 input 2 \address
  wire width 2 output 3 \data
end

module \counter_case
  wire input 1 \clk
  wire input 2 \reset
  wire output 3 \wrap
  wire width 2 output 4 \pick
  wire output 5 \late
  wire width 2 \count
  wire width 2 \count_step
  wire width 2 \count_next
  wire width 2 \phase
  wire width 2 \phase_step
  wire width 2 \phase_next
  wire \phase_clear

  cell $add \count_add
    parameter \A_SIGNED 0
    parameter \B_SIGNED 0
    parameter \A_WIDTH 2
    parameter \B_WIDTH 2
    parameter \Y_WIDTH 2
    connect \A \count
    connect \B 2'01
    connect \Y \count_step
  end

  cell $mux \count_reset
    parameter \WIDTH 2
    connect \A \count_step
    connect \B 2'00
    connect \S \reset
    connect \Y \count_next
  end

  cell $dff \count_register
    parameter \WIDTH 2
    parameter \CLK_POLARITY 1
    connect \CLK \clk
    connect \D \count_next
    connect \Q \count
  end

  # wrap is seen at the output once the count reaches 3
  cell $eq \wrap_compare
    parameter \A_SIGNED 0
    parameter \B_SIGNED 0
    parameter \A_WIDTH 2
    parameter \B_WIDTH 2
    parameter \Y_WIDTH 1
    connect \A \count
    connect \B 2'11
    connect \Y \wrap
  end

  # both choices have bit 1 set
  cell $mux \pick_select
    parameter \WIDTH 2
    connect \A 2'10
    connect \B 2'11
    connect \S \count [0]
    connect \Y \pick
  end

  # the phase runs 0, 1, 2 and never reaches 3
  cell $eq \phase_end
    parameter \A_SIGNED 0
    parameter \B_SIGNED 0
    parameter \A_WIDTH 2
    parameter \B_WIDTH 2
    parameter \Y_WIDTH 1
    connect \A \phase
    connect \B 2'10
    connect \Y \late
  end

  cell $or \phase_restart
    parameter \A_SIGNED 0
    parameter \B_SIGNED 0
    parameter \A_WIDTH 1
    parameter \B_WIDTH 1
    parameter \Y_WIDTH 1
    connect \A \late
    connect \B \reset
    connect \Y \phase_clear
  end

  cell $add \phase_add
    parameter \A_SIGNED 0
    parameter \B_SIGNED 0
    parameter \A_WIDTH 2
    parameter \B_WIDTH 2
    parameter \Y_WIDTH 2
    connect \A \phase
    connect \B 2'01
    connect \Y \phase_step
  end

  cell $mux \phase_reset
    parameter \WIDTH 2
    connect \A \phase_step
    connect \B 2'00
    connect \S \phase_clear
    connect \Y \phase_next
  end

  cell $dff \phase_register
    parameter \WIDTH 2
    parameter \CLK_POLARITY 1
    connect \CLK \clk
    connect \D \phase_next
    connect \Q \phase
  end
end

module \macro_case
  wire input 1 \clk
  wire width 2 input 2 \address
  wire output 3 \full
  wire width 2 \data

  cell \store \memory
    connect \clk \clk
    connect \address \address
    connect \data \data
  end

  # the read data is free in the proof, so a change here cannot be shown or ruled out
  cell $eq \full_compare
    parameter \A_SIGNED 0
    parameter \B_SIGNED 0
    parameter \A_WIDTH 2
    parameter \B_WIDTH 2
    parameter \Y_WIDTH 1
    connect \A \data
    connect \B 2'11
    connect \Y \full
  end
end

module \decade_case
  wire input 1 \clk
  wire output 2 \full
  wire width 4 \count
  wire width 4 \count_step
  wire width 4 \count_next
  wire \count_last

  cell $eq \last_compare
    parameter \A_SIGNED 0
    parameter \B_SIGNED 0
    parameter \A_WIDTH 4
    parameter \B_WIDTH 4
    parameter \Y_WIDTH 1
    connect \A \count
    connect \B 4'1001
    connect \Y \count_last
  end

  cell $add \count_add
    parameter \A_SIGNED 0
    parameter \B_SIGNED 0
    parameter \A_WIDTH 4
    parameter \B_WIDTH 4
    parameter \Y_WIDTH 4
    connect \A \count
    connect \B 4'0001
    connect \Y \count_step
  end

  cell $mux \count_wrap
    parameter \WIDTH 4
    connect \A \count_step
    connect \B 4'0000
    connect \S \count_last
    connect \Y \count_next
  end

  cell $dff \count_register
    parameter \WIDTH 4
    parameter \CLK_POLARITY 1
    connect \CLK \clk
    connect \D \count_next
    connect \Q \count
  end

  # counts 10 to 15 are never reached, and the chain from 10 to 14 takes five cycles of induction
  cell $eq \full_compare
    parameter \A_SIGNED 0
    parameter \B_SIGNED 0
    parameter \A_WIDTH 4
    parameter \B_WIDTH 4
    parameter \Y_WIDTH 1
    connect \A \count
    connect \B 4'1111
    connect \Y \full
  end
end
