name,figure,value
espinho,excepted_endpoints,172
espinho,exceptions,9
espinho,hold_slack_ns,-1.07723
espinho,max_delays_ns,6
espinho,period_ns,6
espinho,setup_slack_ns,-3.21305
espinho,timed_endpoints,119162
