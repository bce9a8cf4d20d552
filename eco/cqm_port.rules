# Scrub hold-off of release 1.3 on the spares of release 1.2 (eco/scrub_writes.patch)
target   u_shaper.scrub_read_blocked$_DFF_P_ D

# events in their read, state and elapse steps no longer hold the scrub off
constant u_shaper.read_valid$_DFF_PN0_ 0
constant u_shaper.state_valid$_DFF_PN0_ 0
constant u_shaper.elapse_valid$_DFF_PN0_ 0

# later steps hold it off only for an event that writes the queue's state;
# refill_writes takes product_writes, so its data pin carries that net
and      u_shaper.product_valid$_DFF_PN0_ u_shaper.refill_writes$_DFF_P_ D
and      u_shaper.refill_valid$_DFF_PN0_ u_shaper.refill_writes$_DFF_P_ Q
and      u_shaper.wait_valid$_DFF_PN0_ u_shaper.wait_writes$_DFF_P_ Q
