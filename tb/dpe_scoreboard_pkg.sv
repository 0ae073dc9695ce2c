// ============================================================
// dpe_scoreboard_pkg.sv    Output scoreboard for the testbench
// ============================================================

package dpe_scoreboard_pkg;

  import dpe_model_pkg::*;

  // ============================================================
  // One expected frame, with up to two candidate settings
  // ============================================================

  class dpe_expected_frame;

    int        number   = 0;
    bit        may_cut  = 0;
    string     cut_reason;
    dpe_beat_t beats [2][$];
    bit        alive [2];
    int        received = 0;
    bit        closed   = 0;

    function new(int number, bit two_candidates);
      this.number = number;
      alive[0]    = 1;
      alive[1]    = two_candidates;
    endfunction

    function int length();
      for (int candidate = 0; candidate < 2; candidate++)
        if (alive[candidate])
          return beats[candidate].size();
      return 0;
    endfunction

    function bit starts_with(dpe_beat_t beat);
      for (int candidate = 0; candidate < 2; candidate++)
        if (alive[candidate] && beats[candidate].size() > 0 && beats[candidate][0] == beat)
          return 1;
      return 0;
    endfunction

  endclass

  // ============================================================
  // Scoreboard: every m_axis beat against the model
  // ============================================================

  class dpe_scoreboard;

    dpe_expected_frame frames [$];
    int                current       = -1;
    int                errors        = 0;
    int                beats_checked = 0;
    int                frames_whole  = 0;
    int                frames_cut    = 0;

    function void fail(string text);
      errors++;
      $error("scoreboard: %s", text);
    endfunction

    function dpe_expected_frame open_frame(bit two_candidates);
      dpe_expected_frame frame;
      frame = new(frames.size(), two_candidates);
      frames.push_back(frame);
      return frame;
    endfunction

    function dpe_expected_frame last_frame();
      if (frames.size() == 0)
        return null;
      return frames[frames.size() - 1];
    endfunction

    // A frame that may end early: at a fault, a reset or a lost output beat
    function void allow_cut(string reason);
      dpe_expected_frame frame;
      frame = last_frame();
      if (frame == null)
        return;
      if (!frame.may_cut)
        frame.cut_reason = reason;
      frame.may_cut = 1;
    endfunction

    function void collect(dpe_model model, int candidate);
      dpe_expected_frame frame;
      frame = last_frame();
      while (model.outputs.size() > 0) begin
        if (frame != null)
          frame.beats[candidate].push_back(model.outputs[0]);
        void'(model.outputs.pop_front());
      end
    endfunction

    function string show(dpe_beat_t beat);
      return $sformatf("user %0d last %0d data %016h", beat.user, beat.last, beat.data);
    endfunction

    function void close_current();
      dpe_expected_frame frame;
      if (current < 0)
        return;
      frame = frames[current];
      if (frame.closed)
        return;
      frame.closed = 1;
      if (frame.received == frame.length()) begin
        frames_whole++;
        return;
      end
      if (frame.may_cut) begin
        frames_cut++;
        $display("[%0t] frame %0d cut after %0d of %0d beats (%s)", $realtime, frame.number,
                 frame.received, frame.length(), frame.cut_reason);
        return;
      end
      fail($sformatf("frame %0d ended after %0d of %0d beats", frame.number, frame.received,
                     frame.length()));
    endfunction

    function void check(dpe_beat_t beat);
      dpe_expected_frame frame;
      int                next;
      bit                matched;

      if (beat.user) begin
        close_current();

        // Frames allowed to end early may have left no beat at all
        for (next = current + 1; next < frames.size(); next++) begin
          if (frames[next].starts_with(beat) || !frames[next].may_cut)
            break;
          frames[next].closed = 1;
          frames_cut++;
          $display("[%0t] frame %0d left no beats (%s)", $realtime, frames[next].number,
                   frames[next].cut_reason);
        end
        if (next >= frames.size()) begin
          fail($sformatf("tuser beat with no frame due: %s", show(beat)));
          return;
        end
        current = next;
        if (!frames[current].starts_with(beat))
          fail($sformatf("frame %0d first beat: got %s, expected %s", current, show(beat),
                         show(frames[current].beats[frames[current].alive[0] ? 0 : 1][0])));
      end

      if (current < 0) begin
        fail($sformatf("beat before the first tuser: %s", show(beat)));
        return;
      end

      frame   = frames[current];
      matched = 0;
      for (int candidate = 0; candidate < 2; candidate++) begin
        if (!frame.alive[candidate])
          continue;
        if (frame.received < frame.beats[candidate].size() &&
            frame.beats[candidate][frame.received] == beat)
          matched = 1;
        else if (frame.alive[0] && frame.alive[1])
          frame.alive[candidate] = 0;
      end
      if (!matched) begin
        if (frame.received >= frame.length())
          fail($sformatf("frame %0d beat %0d past its end: got %s", frame.number, frame.received,
                         show(beat)));
        else
          fail($sformatf("frame %0d beat %0d (image row %0d, beat %0d of row): got %s, expected %s",
                         frame.number, frame.received, frame.received / BEATS_PER_IMAGE_ROW,
                         frame.received % BEATS_PER_IMAGE_ROW, show(beat),
                         show(frame.beats[frame.alive[0] ? 0 : 1][frame.received])));
      end
      frame.received++;
      beats_checked++;
    endfunction

    // Every frame due has arrived whole; frames allowed to end early are not waited for
    function bit drained();
      if (current >= 0) begin
        if (!frames[current].may_cut && frames[current].received < frames[current].length())
          return 0;
      end
      for (int index = current + 1; index < frames.size(); index++)
        if (!frames[index].may_cut)
          return 0;
      return 1;
    endfunction

    // A frame that has arrived in full and was not allowed to end early
    function bit whole(int number);
      if (number < 0 || number >= frames.size())
        return 0;
      return !frames[number].may_cut && frames[number].length() > 0 &&
             frames[number].received == frames[number].length();
    endfunction

    // Settles a frame that was opened with two candidate settings
    function void choose(int number, int candidate);
      dpe_expected_frame frame;
      frame = frames[number];
      if (candidate == 1) begin
        frame.beats[0] = frame.beats[1];
        frame.alive[0] = frame.alive[1];
      end
      frame.beats[1].delete();
      frame.alive[1] = 0;
    endfunction

    function void finish();
      close_current();
      for (int index = current + 1; index < frames.size(); index++)
        if (!frames[index].may_cut)
          fail($sformatf("frame %0d never arrived", index));
    endfunction

  endclass

endpackage
