# Reports after routing: clock delays to the I/O registers and every net's
# sink delays
exec(open("flow/pnr_clock_delays.py").read())
exec(open("flow/pnr_net_delays.py").read())
