"""Figures of the block's timing models for the integration notes.

Reads the Liberty views that make views writes and prints, for each, the
clock-to-output of sh_ret_data[0] (latest and earliest of rise and fall, over
every arc) and the setup and hold of sh_req_addr[0] (the larger of rise and
fall), with an ideal clock edge, a 5 fF load and a 20 ps input transition,
interpolated linearly in the tables. Where the model states the clock
insertion delay at clk (min and max_clock_tree_path), it prints the earliest
and latest for the rising edge too, else "insertion none".

    python3 scripts/model_figures.py build/lsu/views/mahimahi_lsu_SS.lib build/lsu/views/mahimahi_lsu_FF.lib
"""
import re,sys,bisect
def interp(xs,ys,x):
    if x<=xs[0]: i=0
    elif x>=xs[-1]: i=len(xs)-2
    else: i=bisect.bisect_right(xs,x)-1
    return ys[i]+(ys[i+1]-ys[i])*(x-xs[i])/(xs[i+1]-xs[i])
def table(s,name,body):
    t=re.search(r'lu_table_template\(%s\)\s*\{(.*?)\}'%name,s,re.S).group(1)
    v={k:v for k,v in re.findall(r'(variable_\d)\s*:\s*(\w+)',t)}
    idx={k:[float(x) for x in v2.split(',')] for k,v2 in re.findall(r'(index_\d)\s*\("([^"]*)"\)',t)}
    vals=[[float(x) for x in row.split(',')] for row in re.findall(r'"([^"]*)"',body)]
    return v,idx,vals
def lookup(s,name,body,want):
    v,idx,vals=table(s,name,body)
    if len(vals)==1:
        return interp(idx['index_1'],vals[0],want[v['variable_1']])
    x1=want[v['variable_1']]; x2=want[v['variable_2']]
    col=[interp(idx['index_2'],row,x2) for row in vals]
    return interp(idx['index_1'],col,x1)
def pinblock(s,pin):
    i=s.find('pin("%s")'%pin); j=s.find('pin(',i+5); return s[i:j]
for lib in sys.argv[1:]:
    s=open(lib).read()
    out=pinblock(s,'sh_ret_data[0]')
    want={'input_net_transition':0.0,'total_output_net_capacitance':5.0,'related_pin_transition':0.0,'constrained_pin_transition':20.0}
    delays=[]
    for g in re.findall(r'timing\(\)\s*\{(.*?)\n      \}',out,re.S):
        for kind in ('cell_rise','cell_fall'):
            m=re.search(kind+r'\((\w+)\)\s*\{(.*?)\}',g,re.S)
            if m: delays.append(lookup(s,m.group(1),m.group(2),want))
    inp=pinblock(s,'sh_req_addr[0]')
    res={}
    for g in re.findall(r'timing\(\)\s*\{(.*?)\n      \}',inp,re.S):
        tt=re.search(r'timing_type\s*:\s*(\w+)',g).group(1)
        for kind in ('rise_constraint','fall_constraint'):
            m=re.search(kind+r'\((\w+)\)\s*\{(.*?)\}',g,re.S)
            if m: res.setdefault(tt,[]).append(lookup(s,m.group(1),m.group(2),want))
    if not delays or 'setup_rising' not in res or 'hold_rising' not in res:
        sys.exit(f'{lib}: an arc of sh_ret_data[0] or sh_req_addr[0] is missing')
    tree={}
    for g in re.findall(r'timing\(\)\s*\{(.*?)\n      \}',pinblock(s,'clk'),re.S):
        kind=re.search(r'timing_type\s*:\s*(min|max)_clock_tree_path',g)
        rise=re.search(r'cell_rise\((\w+)\)\s*\{(.*?)\}',g,re.S)
        if kind and rise: tree[kind.group(1)]=lookup(s,rise.group(1),rise.group(2),want)
    if len(tree)==1:
        sys.exit(f'{lib}: clk has only a {list(tree)[0]}_clock_tree_path')
    insertion=' insertion early %.1f late %.1f'%(tree['min'],tree['max']) if tree else ' insertion none'
    print(lib, 'late %.1f early %.1f setup %.1f hold %.1f'%(max(delays),min(delays),max(res['setup_rising']),max(res['hold_rising']))+insertion)
