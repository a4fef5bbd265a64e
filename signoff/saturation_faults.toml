# ==============================================================================
# saturation_faults.toml
# Planted bugs of the STATUS saturation flag
# ==============================================================================

# Each build edits sign-off's copy of the RTL, and fails when its text is not
# found, so that a missed edit is never a catch.

# ------------------------------------------------------------------------------
# Setting the flag
# ------------------------------------------------------------------------------

[[fault]]
name  = "saturation_set_needs_agc_enable"
build = '''python3 -c "p = 'rtl/rake_agc.sv'; t = open(p).read(); o = 'window_end && too_many_saturated;'; assert t.count(o) == 1; open(p, 'w').write(t.replace(o, 'window_end && too_many_saturated && agc_enable;'))"'''
fails = "bench"

[[fault]]
name  = "saturation_set_at_threshold"
build = '''python3 -c "p = 'rtl/rake_agc.sv'; t = open(p).read(); o = 'window_end && too_many_saturated;'; assert t.count(o) == 1; open(p, 'w').write(t.replace(o, 'window_end && saturated_total >= saturated_threshold;'))"'''
fails = "bench"

[[fault]]
name  = "saturation_set_needs_gain"
build = '''python3 -c "p = 'rtl/rake_agc.sv'; t = open(p).read(); o = 'window_end && too_many_saturated;'; assert t.count(o) == 1; open(p, 'w').write(t.replace(o, 'window_end && too_many_saturated && adc_gain != 0;'))"'''
fails = "bench"

[[fault]]
name  = "saturation_set_lost_while_held"
build = '''python3 -c "p = 'rtl/rake_agc.sv'; t = open(p).read(); o = 'window_end && too_many_saturated;'; assert t.count(o) == 1; open(p, 'w').write(t.replace(o, 'window_end && too_many_saturated && !gain_hold;'))"'''
fails = "bench"

[[fault]]
name  = "saturation_set_lost_between_packets"
build = '''python3 -c "p = 'rtl/rake_agc.sv'; t = open(p).read(); o = 'window_end && too_many_saturated;'; assert t.count(o) == 1; open(p, 'w').write(t.replace(o, 'window_end && too_many_saturated && gain_hold;'))"'''
fails = "bench"

# ------------------------------------------------------------------------------
# Clearing and reading STATUS
# ------------------------------------------------------------------------------

[[fault]]
name  = "saturation_clear_wins"
build = '''python3 -c "p = 'rtl/rake_packet_ctrl.sv'; t = open(p).read(); o = '(status_events & ~status_clear) | status_set;'; assert t.count(o) == 1; open(p, 'w').write(t.replace(o, '((status_events & ~status_clear) | status_set) & ~(status_clear & 5\'h10);'))"'''
fails = "bench"

[[fault]]
name  = "saturation_cleared_by_any_write"
build = '''python3 -c "p = 'rtl/rake_packet_ctrl.sv'; t = open(p).read(); o = '? bb_write_data[4:0] :'; assert t.count(o) == 1; open(p, 'w').write(t.replace(o, '? {1\'b1, bb_write_data[3:0]} :'))"'''
fails = "bench"

[[fault]]
name  = "saturation_status_read_without_bit_4"
build = '''python3 -c "p = 'rtl/rake_packet_ctrl.sv'; t = open(p).read(); o = 'register_word[4:0] = status_events;'; assert t.count(o) == 1; open(p, 'w').write(t.replace(o, 'register_word[3:0] = status_events[3:0];'))"'''
fails = "bench"

# ------------------------------------------------------------------------------
# IRQ_ENABLE[4] and cfg_irq
# ------------------------------------------------------------------------------

[[fault]]
name  = "saturation_enable_not_writable"
build = '''python3 -c "p = 'rtl/rake_axi.sv'; t = open(p).read(); o = 'irq_enable <= written_word[4:0];'; assert t.count(o) == 1; open(p, 'w').write(t.replace(o, 'irq_enable <= {1\'b0, written_word[3:0]};'))"'''
fails = "bench"

[[fault]]
name  = "saturation_enable_read_without_bit_4"
build = '''python3 -c "p = 'rtl/rake_axi.sv'; t = open(p).read(); o = 'register_word[4:0] = irq_enable;'; assert t.count(o) == 1; open(p, 'w').write(t.replace(o, 'register_word[3:0] = irq_enable[3:0];'))"'''
fails = "bench"

[[fault]]
name  = "saturation_irq_ignores_bit_4"
build = '''python3 -c "p = 'rtl/rake_axi.sv'; t = open(p).read(); o = '|(status_events & irq_enable);'; assert t.count(o) == 1; open(p, 'w').write(t.replace(o, '|(status_events[3:0] & irq_enable[3:0]);'))"'''
fails = "bench"
