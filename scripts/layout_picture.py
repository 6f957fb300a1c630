# usage: openroad -python -exit scripts/layout_picture.py DATABASE cells|macros OUTPUT.png
import sys, zlib, struct
from openroad import Design, Tech
import odb
tech = Tech(); d = Design(tech); d.readDb(sys.argv[1]); b = d.getBlock()
die = b.getDieArea(); S = 1400 / die.dx()
W = int(die.dx()*S)+1; H = int(die.dy()*S)+1
img = [[(255,255,255)]*W for _ in range(H)]
def rect(x0,y0,x1,y1,c,fill=True):
    a=int((x0-die.xMin())*S); bb=int((y0-die.yMin())*S); e=int((x1-die.xMin())*S); f=int((y1-die.yMin())*S)
    for y in range(max(bb,0),min(f+1,H)):
        for x in range(max(a,0),min(e+1,W)):
            if fill or y in (bb,f) or x in (a,e): img[H-1-y][x]=c
core=b.getCoreArea(); rect(core.xMin(),core.yMin(),core.xMax(),core.yMax(),(230,230,230))
if sys.argv[2] == 'cells':
    for i in b.getInsts():
        # fill, decap and tap cells are left out, so that a finished layout shows its logic
        if i.isPlaced() and not i.getMaster().isBlock() and not any(
                k in i.getMaster().getName() for k in ('__fill', '__decap', '__tapvpwrvgnd')):
            bb=i.getBBox(); rect(bb.xMin(),bb.yMin(),bb.xMax(),bb.yMax(),(120,170,120))
for bl in b.getBlockages():
    bb=bl.getBBox(); rect(bb.xMin(),bb.yMin(),bb.xMax(),bb.yMax(),(250,200,120))
for i in b.getInsts():
    if i.getMaster().isBlock():
        bb=i.getBBox(); rect(bb.xMin(),bb.yMin(),bb.xMax(),bb.yMax(),(90,90,200))
        for mt in i.getMaster().getMTerms():
            if mt.getName() in ('clk0','addr0[5]','csb0'):
                for mp in mt.getMPins():
                    for g in mp.getGeometry():
                        cx=(g.xMin()+g.xMax())//2; cy=(g.yMin()+g.yMax())//2; o=i.getOrient()
                        if o in ('MY','R180'): cx=i.getMaster().getWidth()-cx
                        if o in ('MX','R180'): cy=i.getMaster().getHeight()-cy
                        X=bb.xMin()+cx; Y=bb.yMin()+cy
                        rect(X-6000,Y-6000,X+6000,Y+6000,(255,0,255))
for t in [t for t in b.getBTerms() if t.getSigType() not in ("POWER","GROUND")]:
    for p in t.getBPins():
        for bx in p.getBoxes():
            if bx.getTechLayer().getName()!='met5':
                rect(bx.xMin()-2000,bx.yMin()-2000,bx.xMax()+2000,bx.yMax()+2000,(200,0,0))
raw=b''.join(b'\x00'+bytes(v for px in row for v in px) for row in img)
def chunk(t,data): return struct.pack('>I',len(data))+t+data+struct.pack('>I',zlib.crc32(t+data)&0xffffffff)
open(sys.argv[3],'wb').write(b'\x89PNG\r\n\x1a\n'+chunk(b'IHDR',struct.pack('>IIBBBBB',W,H,8,2,0,0,0))+chunk(b'IDAT',zlib.compress(raw))+chunk(b'IEND',b''))
