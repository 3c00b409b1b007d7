# ---------------------------------------------------------------------------
# genk_ae_pause.py : release 1.4 engine, paused clamped lanes
# ---------------------------------------------------------------------------

from genk_ae_model import LANES, Engine


class PauseEngine(Engine):
    """The release 1.1 engine with CTRL.pause_clamped and the request
    schedule that it gates."""

    def __init__(self, lags):
        super().__init__(lags, "1.1")
        self.release = "1.4"

    def reset_core(self):
        super().reset_core()
        self.pause_clamped = 0
        self.saturated_late = 0
        self.last_request = None

    # CTRL
    def set_ctrl(self, value):
        self.pause_clamped = (value >> 1) & 1

    # SATURATED
    def clear_saturated(self, data, strb):
        super().clear_saturated(data, strb)
        self.saturated_late &= self.saturated

    def update(self, lane, analysis):
        before = self.saturated
        writes = super().update(lane, analysis)
        self.saturated_late = self.saturated & ~before
        return writes

    # Request schedule
    def settle(self):
        """Every update has ended, so the next decision sees SATURATED as
        it is."""
        self.saturated_late = 0

    def eligible(self, schedule):
        """Lanes that the next request decision may choose. The request for
        the next burst goes out while the burst ahead of it is still analysed
        (REQ_LEAD), so that decision does not see the bits that the update of
        the burst ahead sets."""
        schedule &= 0xFF
        if self.pause_clamped:
            schedule &= ~(self.saturated & ~self.saturated_late)
        return schedule

    def next_request(self, schedule):
        """Lane of the next request in round-robin order, or None."""
        eligible = self.eligible(schedule)
        if not eligible:
            return None
        base = 0 if self.last_request is None else self.last_request + 1
        lanes = [lane for lane in range(LANES) if (eligible >> lane) & 1]
        later = [lane for lane in lanes if lane >= base]
        self.last_request = (later or lanes)[0]
        return self.last_request
